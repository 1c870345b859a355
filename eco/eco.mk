# Release 1.1: the register-reset change as an ECO of 1.0's routed top. The patches in eco/ are
# applied to a copy of the sources; 1.0's sources, scripts and build stay as they are.
.PHONY: eco eco-signoff eco-own eco-scan-sim eco-reset-sim eco-sources

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_TOP := $(ECO)/txc_top
ECO_PATCHES := eco/register_reset.patch eco/bench.patch
ECO_THREADS := 8
ECO_OPENROAD := FLOW_THREADS=$(ECO_THREADS) openroad -no_init -threads $(ECO_THREADS) -exit
ECO_START := $(TOP_BACK_OUT)/6_final.odb
ECO_MODES := func bist shift capture
eco_env = DESIGN=txc_top OUT=$(ECO_TOP) SDC=sdc/txc_top/func.sdc SLICE_VIEWS=$(TOP_VIEWS) BACK_INPUT=$(ECO_START) \
  SLICE_GDS="$(SLICE_GDS)" SLICE_FINAL=$(TOP_BACK_SLICE)/6_final
ECO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_,L_1x_220121a.lef R_1x_220121a.lef SL_1x_220121a.lef) \
  $(TOP_VIEWS)/txc_slice.lef
ECO_LIBERTY := $(foreach group,AO OA INVBUF SIMPLE,$(foreach flavour,L R SL,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)VT_SS_nldm_2*.lib.gz)))

eco: $(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.png $(ECO_TOP)/chains.rpt

# patched sources, and the design description that points at them
eco-sources: $(ECO)/design.json
$(ECO)/sources.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum design.json $(ECO_PATCHES) $(shell git ls-files rtl tb model 2>/dev/null || find rtl tb model -type f); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
$(ECO)/design.json: $(ECO)/sources.hash
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open("$(ECO_SRC)/design.json")); \
	  d["files"] = ["$(ECO_SRC)/" + f for f in d["files"]]; \
	  d["bench"]["files"] = ["$(ECO_SRC)/" + f for f in d["bench"]["files"]]; \
	  json.dump(d, open("$@", "w"), indent=2)'

# the patched top, synthesized by 1.0's script
ECO_SOURCES = $(addprefix $(ECO_SRC)/,$(call file_list,$(LIST_txc_top)))
$(ECO)/synth/synth.v: $(ECO)/design.json $(SYNTH_SCRIPTS)
	@mkdir -p $(@D)
	SYNTH_TOP=txc_top SYNTH_OUT=$(@D) SYNTH_FILES="$(ECO_SOURCES)" SYNTH_BLACKBOXES="$(BLACKBOXES_txc_top)" THREADS=$(THREADS) \
	  yosys -q -l $(@D)/synth.log -c flow/synth/synth.tcl
	@cat $(@D)/synth_summary.txt

# the changed registers, their cones and the registers added and removed
$(ECO)/plan.json: $(ECO)/synth/synth.v $(BUILD)/flow/txc_top/synth.v flow/eco/cones.py $(TOP_VIEWS)/txc_slice.lef
	python3 flow/eco/cones.py --old $(BUILD)/flow/txc_top/synth.v --new $(ECO)/synth/synth.v \
	  --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --out $@

# edit, place and route on 1.0's final database
$(ECO_TOP)/eco_edit.odb: $(ECO)/plan.json $(ECO_START) flow/eco/eco_edit.tcl
	@mkdir -p $(@D)
	$(eco_env) ECO_START=$(ECO_START) ECO_PLAN=$(ECO)/plan.json $(ECO_OPENROAD) flow/eco/eco_edit.tcl \
	  > $(ECO_TOP)/eco_edit.log 2>&1 || { tail -30 $(ECO_TOP)/eco_edit.log; exit 1; }
	@grep -h '^eco edit' $(ECO_TOP)/eco_edit.log

# Each mode at each corner timed as sign-off times it, then hold and slew mended on what is short.
# extraction and the checks are 1.0's scripts, run on the edited database.
ECO_CHECK_LOGS := $(foreach mode,$(ECO_MODES),$(foreach corner,slow fast,$(ECO_TOP)/eco_edit.check_$(mode)_$(corner).log))
$(ECO_TOP)/eco_edit.spef: $(ECO_TOP)/eco_edit.odb
	$(eco_env) ECO_DB=$< ECO_SPEF=$@ $(ECO_OPENROAD) flow/back/top_eco_cells_extract.tcl > $(ECO_TOP)/eco_edit.extract.log 2>&1 \
	  || { tail -30 $(ECO_TOP)/eco_edit.extract.log; exit 1; }
$(ECO_TOP)/eco_edit.check_%.log: $(ECO_TOP)/eco_edit.spef
	mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	margin=$$([ $$corner = fast ] && echo 4.0 || echo 8.0); \
	FLOW_THREADS=1 ECO_DB=$(ECO_TOP)/eco_edit.odb ECO_SPEF=$< SDC=sdc/txc_top/$$mode.sdc CORNER=$$corner \
	  ECO_HOLD_MARGIN=$$margin ECO_SETUP_MARGIN=0 openroad -no_init -threads 1 -exit flow/back/top_eco_check.tcl > $@ 2>&1 \
	  || { tail -20 $@; exit 1; }
	@grep -h '^top ' $@ | sed 's/^/$* /'
$(ECO_TOP)/5_5_eco_cells.odb: $(ECO_TOP)/eco_edit.odb $(ECO_CHECK_LOGS) flow/eco/eco_hold.tcl
	$(eco_env) ECO_DB=$< ECO_CHECKS="$(ECO_CHECK_LOGS)" $(ECO_OPENROAD) flow/eco/eco_hold.tcl > $(ECO_TOP)/eco_hold.log 2>&1 \
	  || { tail -30 $(ECO_TOP)/eco_hold.log; exit 1; }
	@grep -h '^eco hold' $(ECO_TOP)/eco_hold.log

# 1.0's final stage: views, stream, parasitics and each mode at each corner timed again
$(ECO_TOP)/6_final.odb: $(ECO_TOP)/5_5_eco_cells.odb $(SLICE_GDS) flow/back/top_final.tcl
	$(eco_env) $(ECO_OPENROAD) flow/back/top_final.tcl > $(ECO_TOP)/6_final.log 2>&1 || { tail -30 $(ECO_TOP)/6_final.log; exit 1; }
	@grep -h '^stage\|^clock' $(ECO_TOP)/6_final.log
	ln -sf $(abspath $(TOP_BACK_OUT))/2_4_pdn.odb $(ECO_TOP)/2_4_pdn.odb
	ln -sf $(abspath $(TOP_BACK_OUT))/power_sources.toml $(ECO_TOP)/power_sources.toml

$(ECO_TOP)/6_final.png: $(ECO_TOP)/6_final.odb flow/pnr/picture.py
	PICTURE_DEF=$(ECO_TOP)/6_final.def PICTURE=$@ PICTURE_LEFS=$(TOP_VIEWS)/txc_slice.lef PICTURE_WIDTH=3000 \
	  klayout -zz -r flow/pnr/picture.py

# the chains as they stand after the ECO, for the shift simulation
$(ECO_TOP)/chains.rpt: $(ECO_TOP)/6_final.odb flow/eco/chains.tcl
	ECO_DB=$< ECO_CHAINS=$@ SLICE_CHAINS=$(DFT)/txc_top/chains.rpt openroad -no_init -exit flow/eco/chains.tcl \
	  > $(ECO_TOP)/chains.log 2>&1 || { tail -20 $(ECO_TOP)/chains.log; exit 1; }
	@cat $@

# sign-off of the ECO'd top under its own configuration, and the own scripts on its files
ECO_SIGNOFF := $(BUILD)/signoff/txc_top_eco
ECO_OWN := $(ECO)/own
eco-signoff:
	@s=0; \
	signoff run signoff/txc_top_eco.toml -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_FLAGS) --out $(ECO_SIGNOFF) || s=1; \
	$(MAKE) --no-print-directory -k eco-own eco-scan-sim eco-reset-sim || s=1; \
	exit $$s

eco-own:
	$(MAKE) --no-print-directory -k own OWN=$(ECO_OWN) OWN_TOP_DIR=$(ECO_TOP) \
	  OWN_TOP_WORKLOAD_POWER=$(ECO_SIGNOFF)/power/instances.tsv

eco-scan-sim: $(ECO_TOP)/chains.rpt $(BUILD)/flow/txc_slice/6_final.v $(SLICE_STITCHED) $(CELL_MODELS)
	$(SCAN_SIM) top netlist $(ECO_TOP)/6_final.v chains $(ECO_TOP)/chains.rpt \
	  slice_netlist $(BUILD)/flow/txc_slice/6_final.v slice_chains $(DFT)/txc_slice/chains.rpt \
	  cells $(CELL_MODELS) out $(ECO)/sim/top_final

# four-state reset simulation of the ECO netlist, a four-cycle core reset at each reg_clk phase
eco-reset-sim: $(ECO_TOP)/6_final.odb
	$(MAKE) --no-print-directory reset-x-sim-phases RESET_NETLIST=$(ECO_TOP)/6_final.v

# the ECO configuration's bench on the patched sources, with the reset sweep, in CI
.PHONY: eco-bench
eco-bench: $(ECO)/design.json
	signoff run signoff/txc_top_eco.toml --only lock,design,bench -j $(BENCH_JOBS) --out $(BUILD)/signoff/bench_top_eco
