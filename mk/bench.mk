# the top's bench, its mutants and coverage, first on the slice where it stands, then on the top
.PHONY: bench

BENCH_JOBS ?= 12

bench:
	signoff run signoff/txc_slice.toml --only lock,design,bench,mutants,coverage -j $(BENCH_JOBS) --out $(BUILD)/signoff/bench_slice
	signoff run signoff/txc_top.toml --only lock,design,bench,mutants,coverage -j $(BENCH_JOBS) --out $(BUILD)/signoff/bench_top

# The listed miss of doc/verification.rst: a completion of a slot that the head has passed, after the
# slot one window on has been issued. The run must fail until the slice can tell the two apart.
.PHONY: bench-stale-issued
STALE := $(BUILD)/signoff/stale_issued

bench-stale-issued:
	@mkdir -p $(STALE)
	python3 -c "import json; d = json.load(open('design.json')); d['bench']['plusargs'] = ['+test=stale_issued']; \
	  json.dump(d, open('$(STALE)/design.json', 'w'), indent=2)"
	sed 's#^design = .*#design = "$(STALE)/design.json"#' signoff/txc_top.toml > signoff/stale_issued.toml
	signoff run signoff/stale_issued.toml --only design,bench --out $(STALE)/out; status=$$?; \
	  rm -f signoff/stale_issued.toml; exit $$status
