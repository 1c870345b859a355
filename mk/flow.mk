FLOW := $(BUILD)/flow
PNR := flow/pnr
OPENROAD := openroad -no_init -exit

NETLIST_txc_slice ?= $(FLOW)/txc_slice/synth.v
NETLIST_txc_top ?= $(FLOW)/txc_top/synth.v
SDC_txc_slice ?= sdc/txc_slice/func.sdc
SDC_txc_top ?= sdc/txc_top/func.sdc

SLICE := $(FLOW)/txc_slice
TOP := $(FLOW)/txc_top
SLICE_VIEWS := $(SLICE)/txc_slice.lef $(SLICE)/txc_slice_slow.lib $(SLICE)/txc_slice_typical.lib $(SLICE)/txc_slice_fast.lib

# the top reads the routed slice's views; SLICE_VIEWS_FROM=place gives it those of the placed slice
SLICE_VIEWS_FROM ?= final
COMMON := $(PNR)/settings.tcl $(PNR)/platform.tcl $(PNR)/checks.tcl $(PNR)/timing.tcl flow/common/platform.tcl

# one openroad session a stage; its log stays beside the checkpoint
stage_env = DESIGN=$* OUT=$(FLOW)/$* NETLIST=$(NETLIST_$*) SDC=$(SDC_$*) SLICE_VIEWS=$(SLICE)
define run_stage
	mkdir -p $(FLOW)/$*
	$(stage_env) $(OPENROAD) $(PNR)/$(1).tcl > $(FLOW)/$*/$(notdir $(basename $@)).log 2>&1 \
	  || { tail -30 $(FLOW)/$*/$(notdir $(basename $@)).log; exit 1; }
endef

.PHONY: floorplan-slice place-slice place-top early-slice early-top check-floorplan check-floorplan-top check-floorplan-strip \
  check-floorplan-bad

# every checkpoint is kept
CHECKPOINTS := 2_1_floorplan 2_2_scan 2_3_macro_pin 2_4_pdn 3_1_global_place 3_2_repair
.SECONDARY: $(foreach design,txc_slice txc_top,$(CHECKPOINTS:%=$(FLOW)/$(design)/%.odb))

floorplan-slice: $(SLICE)/2_4_pdn.odb
place-slice: $(SLICE)/3_place.odb $(SLICE)/3_place.rpt $(SLICE)/3_place.png $(if $(filter place,$(SLICE_VIEWS_FROM)),$(SLICE_VIEWS))
place-top: $(TOP)/3_place.odb $(TOP)/3_place.rpt $(TOP)/3_place.png

.SECONDEXPANSION:

$(FLOW)/%/2_1_floorplan.odb: $$(NETLIST_$$*) $$(SDC_$$*) $$(wildcard sdc/$$*/*.sdc sdc/*.sdc) $(PNR)/floorplan_$$(subst txc_,,$$*).tcl $(COMMON) $$(if $$(filter txc_top,$$*),$(SLICE_VIEWS))
	$(call run_stage,floorplan_$(subst txc_,,$*))

$(FLOW)/%/2_2_scan.odb: $(FLOW)/%/2_1_floorplan.odb $(PNR)/scan.tcl $(COMMON)
	$(call run_stage,scan)

$(FLOW)/%/2_3_macro_pin.odb: $(FLOW)/%/2_2_scan.odb $(PNR)/macros_$$(subst txc_,,$$*).tcl $(PNR)/pins.tcl $(COMMON)
	$(call run_stage,macros_$(subst txc_,,$*))

$(FLOW)/%/2_4_pdn.odb: $(FLOW)/%/2_3_macro_pin.odb $(PNR)/pdn_$$(subst txc_,,$$*).tcl $(COMMON)
	$(call run_stage,pdn_$(subst txc_,,$*))

$(FLOW)/%/3_1_global_place.odb: $(FLOW)/%/2_4_pdn.odb $(PNR)/global_place.tcl $(COMMON)
	$(call run_stage,global_place)

$(FLOW)/%/3_2_repair.odb: $(FLOW)/%/3_1_global_place.odb $(PNR)/repair.tcl $(COMMON)
	$(call run_stage,repair)

$(FLOW)/%/3_place.odb: $(FLOW)/%/3_2_repair.odb $(PNR)/detail_place.tcl $(COMMON)
	$(call run_stage,detail_place)

# The placed views are written from the stitched slice: with the chains, the top's scan outputs
# that the last slice drives have timing arcs.
ifeq ($(SLICE_VIEWS_FROM),place)
SLICE_VIEWS_INPUT := $(BUILD)/dft/txc_slice/stitched.odb
$(SLICE)/txc_slice.lef: $(SLICE_VIEWS_INPUT) $(PNR)/write_abstract.tcl $(COMMON)
	DESIGN=txc_slice OUT=$(SLICE) SLICE_VIEWS=$(SLICE) VIEWS_INPUT=$(SLICE_VIEWS_INPUT) $(OPENROAD) $(PNR)/write_abstract.tcl \
	  > $(SLICE)/write_abstract.log 2>&1 || { tail -30 $(SLICE)/write_abstract.log; exit 1; }

$(filter %.lib,$(SLICE_VIEWS)): $(SLICE)/txc_slice_%.lib: $(SLICE_VIEWS_INPUT) $(PNR)/write_timing_model.tcl $(COMMON)
	DESIGN=txc_slice OUT=$(SLICE) SDC=$(SDC_txc_slice) SLICE_VIEWS=$(SLICE) CORNER=$* VIEWS_INPUT=$(SLICE_VIEWS_INPUT) \
	  $(OPENROAD) $(PNR)/write_timing_model.tcl > $(SLICE)/write_timing_model_$*.log 2>&1 \
	  || { tail -30 $(SLICE)/write_timing_model_$*.log; exit 1; }
else
$(SLICE)/txc_slice.lef: $(SLICE)/6_final.lef
	cp $< $@

$(filter %.lib,$(SLICE_VIEWS)): $(SLICE)/txc_slice_%.lib: $(SLICE)/6_final_%.lib
	cp $< $@
endif

# timing, area and congestion of the placed design
$(FLOW)/%/3_place.rpt: $(FLOW)/%/3_place.odb $(PNR)/report.tcl $(COMMON)
	$(stage_env) $(OPENROAD) $(PNR)/report.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	mv $@.log $@

# layout pictures from the placed DEF
$(FLOW)/%/3_place.png: $(FLOW)/%/3_place.odb $(PNR)/picture.py
	PICTURE_DEF=$(FLOW)/$*/3_place.def PICTURE=$@ PICTURE_LEFS="$(if $(filter txc_top,$*),$(SLICE)/txc_slice.lef)" \
	  PICTURE_WIDTH=$(if $(filter txc_top,$*),3000,1000) klayout -zz -r $(PNR)/picture.py

# early sign-off on the placed databases
early-slice: $(SLICE)/3_place.odb
	signoff run signoff/txc_slice.toml --early $< --out $(BUILD)/signoff/early_txc_slice

early-top: $(TOP)/3_place.odb
	signoff run signoff/txc_top.toml --early $< --out $(BUILD)/signoff/early_txc_top

# floorplan and scan targets held against the placed databases
check_floorplan = DESIGN=$(1) CHECK_INPUT=$(2) SLICE_LEF=$(or $(3),$(SLICE)/txc_slice.lef) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(SLICE)/3_place.odb
	$(call check_floorplan,txc_slice,$<)

check-floorplan-top: $(TOP)/3_place.odb
	$(call check_floorplan,txc_top,$<)

# the strip from the top's floorplan stages alone, before placement: outline ratio, mid region
# utilization and slice orientations
check-floorplan-strip: $(TOP)/2_4_pdn.odb
	$(call check_floorplan,txc_top,$<)

# the check must fail on a bad floorplan and find every kind of fault planted in it
define check_floorplan_bad
	@if $(call check_floorplan,$(1),tests/cases/$(1)_bad.def,$(2)) > $(FLOW)/check_floorplan_bad_$(1).log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a bad $(1) floorplan"; exit 1; fi
	@for fault in $(3); do \
	  grep -q "^FAULT $$fault" $(FLOW)/check_floorplan_bad_$(1).log || { echo "check-floorplan-bad: no '$$fault' fault found in $(1)"; exit 1; }; \
	done
	@grep "^FAULT\|^check_floorplan" $(FLOW)/check_floorplan_bad_$(1).log
endef

check-floorplan-bad:
	@mkdir -p $(FLOW)
	$(call check_floorplan_bad,txc_slice,,scan: outline: utilization: keep-out: orientation: "pins: .* edge" "pins: .* on M7" routing:)
	$(call check_floorplan_bad,txc_top,tests/cases/txc_slice_outline.lef,strip: utilization: orientation:)
	@echo "check-floorplan-bad: every planted fault was found"
