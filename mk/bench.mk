# the top's bench, its mutants and coverage, first on the slice where it stands, then on the top
.PHONY: bench

BENCH_JOBS ?= 12

bench:
	signoff run signoff/txc_slice.toml --only lock,design,bench,mutants,coverage -j $(BENCH_JOBS) --out $(BUILD)/signoff/bench_slice
	signoff run signoff/txc_top.toml --only lock,design,bench,mutants,coverage -j $(BENCH_JOBS) --out $(BUILD)/signoff/bench_top

# The listed miss of Alpamayo-TXC verification, Second buffers on one slot: with more reordered queues in a
# slice than passed-list entries, heads wait longer than the run allows. The run fails until they do not.
.PHONY: bench-doubles
DOUBLES := $(BUILD)/signoff/doubles

bench-doubles:
	@mkdir -p $(DOUBLES)
	python3 -c "import json; d = json.load(open('design.json')); d['bench']['plusargs'] = ['+test=doubles', '+test=doubles +seed=2']; \
	  json.dump(d, open('$(DOUBLES)/design.json', 'w'), indent=2)"
	sed 's#^design = .*#design = "$(DOUBLES)/design.json"#' signoff/txc_top.toml > signoff/doubles.toml
	signoff run signoff/doubles.toml --only design,bench --out $(DOUBLES)/out; status=$$?; \
	  rm -f signoff/doubles.toml; exit $$status
