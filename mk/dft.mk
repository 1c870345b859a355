# scan chains stitched on the placed databases, the shift simulation through every chain,
# and the four-state reset simulation
.PHONY: stitch stitch-slice stitch-top scan-sim scan-sim-slice scan-sim-top scan-sim-bad
.PHONY: reset-x-sim reset-x-sim-top reset-x-sim-slice reset-x-sim-bad

DFT := $(BUILD)/dft
DFT_OPENROAD := openroad -no_init -threads $(THREADS) -exit
SCAN_SIM := tclsh scripts/scan_shift_sim.tcl
CELL_MODELS := $(DFT)/sim/cells.v
SLICE_STITCHED := $(DFT)/txc_slice/stitched.odb
TOP_STITCHED := $(DFT)/txc_top/stitched.odb

stitch: stitch-slice stitch-top
stitch-slice: $(SLICE_STITCHED)
stitch-top: $(TOP_STITCHED)

# each writes stitched.odb, stitched.v, chains.rpt and chain_order.txt
define stitch
	mkdir -p $(@D)
	DFT_INPUT=$< DFT_OUT=$(@D) $(DFT_OPENROAD) $(1) > $(@D)/stitch.log 2>&1 || { tail -30 $(@D)/stitch.log; exit 1; }
	@cat $(@D)/chains.rpt
endef

$(SLICE_STITCHED): $(BUILD)/flow/txc_slice/3_place.odb flow/dft/stitch_slice.tcl flow/dft/chains.tcl
	$(call stitch,flow/dft/stitch_slice.tcl)

$(TOP_STITCHED): $(BUILD)/flow/txc_top/3_place.odb flow/dft/stitch_top.tcl flow/dft/chains.tcl
	$(call stitch,flow/dft/stitch_top.tcl)

$(CELL_MODELS): scripts/scan_shift_sim.tcl
	$(SCAN_SIM) cells out $@

# the slice alone with its clk_en open in group 0's phase, then the top with eight slices
scan-sim: scan-sim-slice scan-sim-top

scan-sim-slice: $(SLICE_STITCHED) $(CELL_MODELS)
	$(SCAN_SIM) slice netlist $(DFT)/txc_slice/stitched.v chains $(DFT)/txc_slice/chains.rpt \
	  cells $(CELL_MODELS) group 0 out $(DFT)/sim/slice

# the routed slice's final netlist, with its hold and clock buffers, through the same chains
.PHONY: scan-sim-slice-final
scan-sim-slice-final: $(BUILD)/flow/txc_slice/6_final.v $(SLICE_STITCHED) $(CELL_MODELS)
	$(SCAN_SIM) slice netlist $(BUILD)/flow/txc_slice/6_final.v chains $(DFT)/txc_slice/chains.rpt \
	  cells $(CELL_MODELS) group 0 out $(DFT)/sim/slice_final

scan-sim-top: $(TOP_STITCHED) $(SLICE_STITCHED) $(CELL_MODELS)
	$(SCAN_SIM) top netlist $(DFT)/txc_top/stitched.v chains $(DFT)/txc_top/chains.rpt \
	  slice_netlist $(DFT)/txc_slice/stitched.v slice_chains $(DFT)/txc_slice/chains.rpt \
	  cells $(CELL_MODELS) out $(DFT)/sim/top

.PHONY: scan-sim-top-final
scan-sim-top-final: $(BUILD)/flow/txc_top/6_final.v $(BUILD)/flow/txc_slice/6_final.v $(TOP_STITCHED) $(SLICE_STITCHED) $(CELL_MODELS)
	$(SCAN_SIM) top netlist $(BUILD)/flow/txc_top/6_final.v chains $(DFT)/txc_top/chains.rpt \
	  slice_netlist $(BUILD)/flow/txc_slice/6_final.v slice_chains $(DFT)/txc_slice/chains.rpt \
	  cells $(CELL_MODELS) out $(DFT)/sim/top_final

# the shift simulation must fail, on chain 3 alone, once flop 57 of that chain loses its SI
scan-sim-bad: $(SLICE_STITCHED) $(CELL_MODELS)
	tclsh tests/scan/cut_link.tcl $(DFT)/txc_slice/stitched.v $(DFT)/txc_slice/chain_order.txt 3 57 $(DFT)/sim/slice_cut.v
	@if $(SCAN_SIM) slice netlist $(DFT)/sim/slice_cut.v chains $(DFT)/txc_slice/chains.rpt \
	    cells $(CELL_MODELS) group 0 out $(DFT)/sim/slice_bad > $(DFT)/sim/slice_bad.log 2>&1; then \
	  echo "scan-sim-bad: the shift simulation passed a cut chain"; exit 1; fi
	@grep -q '^ERROR .*scan_out\[3\]' $(DFT)/sim/slice_bad/sim.log && ! grep '^ERROR' $(DFT)/sim/slice_bad/sim.log | grep -qv 'scan_out\[3\]' \
	  || { echo "scan-sim-bad: the simulation failed for another reason"; tail -20 $(DFT)/sim/slice_bad.log; exit 1; }
	@grep -m 3 '^ERROR' $(DFT)/sim/slice_bad/sim.log
	@echo "scan-sim-bad: the cut link in chain 3 was found"

# the top from its rtl, and the stitched slice netlist
reset-x-sim: reset-x-sim-top reset-x-sim-slice

reset-x-sim-top: $(CELL_MODELS)
	tclsh scripts/reset_x_sim.tcl cells $(CELL_MODELS) out $(DFT)/reset/top

reset-x-sim-slice: $(SLICE_STITCHED) $(CELL_MODELS)
	tclsh scripts/reset_x_sim.tcl level slice netlist $(DFT)/txc_slice/stitched.v cells $(CELL_MODELS) out $(DFT)/reset/slice

# the reset simulation must fail once upd_valid loses its reset in a copy of the rtl
reset-x-sim-bad: $(CELL_MODELS)
	@mkdir -p $(DFT)/reset
	@if tclsh scripts/reset_x_sim.tcl patch tests/scan/reset_x_bad.patch cells $(CELL_MODELS) out $(DFT)/reset/bad \
	    > $(DFT)/reset/bad.log 2>&1; then \
	  echo "reset-x-sim-bad: the reset simulation passed an rtl with a reset removed"; exit 1; fi
	@grep -q '^ERROR .*upd_valid x' $(DFT)/reset/bad/sim.log \
	  || { echo "reset-x-sim-bad: the simulation failed for another reason"; tail -20 $(DFT)/reset/bad.log; exit 1; }
	@grep -m 3 '^ERROR' $(DFT)/reset/bad/sim.log
	@echo "reset-x-sim-bad: the unknown upd_valid was found"

# A core reset of four clk cycles from power-on, with the first reg_clk edge at each of
# RESET_PHASES offsets. The top is the rtl, or RESET_NETLIST with rtl slices.
.PHONY: reset-x-sim-phases reset-x-sim-phases-bad
RESET_PHASES := 8
RESET_NETLIST :=

reset-x-sim-phases: $(CELL_MODELS)
	tclsh scripts/reset_x_sim.tcl $(if $(RESET_NETLIST),netlist $(RESET_NETLIST)) \
	  phases $(RESET_PHASES) cells $(CELL_MODELS) out $(DFT)/reset/phases

# the phase runs must fail, at every phase, once the handshake half loses its reset
reset-x-sim-phases-bad: $(CELL_MODELS)
	@mkdir -p $(DFT)/reset
	@if tclsh scripts/reset_x_sim.tcl patch tests/scan/reset_phase_bad.patch \
	    phases $(RESET_PHASES) cells $(CELL_MODELS) out $(DFT)/reset/phases_bad > $(DFT)/reset/phases_bad.log 2>&1; then \
	  echo "reset-x-sim-phases-bad: the phase runs passed an rtl whose handshake has no reset"; exit 1; fi
	@for index in $$(seq 0 $$(($(RESET_PHASES) - 1))); do \
	  grep -q '^ERROR .*request_level x' $(DFT)/reset/phases_bad/sim_$$index.log \
	    || { echo "reset-x-sim-phases-bad: phase run $$index failed for another reason"; tail -20 $(DFT)/reset/phases_bad.log; exit 1; }; \
	done
	@grep -h -m 1 '^ERROR' $(DFT)/reset/phases_bad/sim_0.log
	@echo "reset-x-sim-phases-bad: the unknown request level was found at all $(RESET_PHASES) phases"
