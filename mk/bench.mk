# the top's bench, its mutants and coverage, first on the slice where it stands, then on the top
.PHONY: bench

BENCH_JOBS ?= 12

bench:
	signoff run signoff/txc_slice.toml --only lock,design,bench,mutants,coverage -j $(BENCH_JOBS) --out $(BUILD)/signoff/bench_slice
	signoff run signoff/txc_top.toml --only lock,design,bench,mutants,coverage -j $(BENCH_JOBS) --out $(BUILD)/signoff/bench_top

# The listed misses of doc/verification.rst, Stale map entries: a completion of a slot that the head
# has passed, after the slot one window on has been issued or opened as a gap. The run fails until the
# slice can tell them apart.
.PHONY: bench-stale
STALE := $(BUILD)/signoff/stale

bench-stale:
	@mkdir -p $(STALE)
	python3 -c "import json; d = json.load(open('design.json')); d['bench']['plusargs'] = ['+test=stale_issued', '+test=stale_opened']; \
	  json.dump(d, open('$(STALE)/design.json', 'w'), indent=2)"
	sed 's#^design = .*#design = "$(STALE)/design.json"#' signoff/txc_top.toml > signoff/stale.toml
	signoff run signoff/stale.toml --only design,bench --out $(STALE)/out; status=$$?; \
	  rm -f signoff/stale.toml; exit $$status
