# clock tree, routing, fill, stream and hand-off views of the slice, one openroad session a stage
.PHONY: cts-slice route-slice final-slice views-slice

BACK := flow/back
BACK_OUT := $(BUILD)/flow/txc_slice
# The thread count is pinned, since detailed routing repeats exactly only at the count it ran
# with, and it is part of each stage's hash. Twelve threads routed route_slice_08's global route
# clean in 29.0 minutes, against 46.0 on four (run route_slice_09).
SLICE_BACK_THREADS := 12
BACK_OPENROAD := FLOW_THREADS=$(SLICE_BACK_THREADS) openroad -no_init -threads $(SLICE_BACK_THREADS) -exit

# The stitched database is the input. BACK_INPUT=$(BACK_OUT)/3_place.odb starts from the placed one.
BACK_INPUT ?= $(BUILD)/dft/txc_slice/stitched.odb
BACK_SDC ?= sdc/txc_slice/func.sdc
BACK_COMMON := $(BACK)/report.tcl flow/pnr/settings.tcl flow/pnr/platform.tcl flow/pnr/timing.tcl flow/pnr/checks.tcl \
  flow/common/platform.tcl sdc/margins.sdc $(wildcard sdc/txc_slice/*.sdc)
back_env = DESIGN=txc_slice OUT=$(BACK_OUT) SDC=$(BACK_SDC) SLICE_VIEWS=$(BACK_OUT) BACK_INPUT=$(BACK_INPUT)

cts-slice: $(BACK_OUT)/4_2_repair.odb
route-slice: $(BACK_OUT)/5_2_detail_route.odb
final-slice: $(BACK_OUT)/6_final.odb $(BACK_OUT)/6_final.png
views-slice: $(BACK_OUT)/6_final.lef $(BACK_OUT)/6_final_slow.lib $(BACK_OUT)/6_final_typical.lib $(BACK_OUT)/6_final_fast.lib

# A stage runs again only when the hash of its inputs changes, so a touched file alone does not
# start it. Arguments: checkpoint, script, input database, further outputs.
define back_stage
$(BACK_OUT)/$(1).hash: $(3) FORCE
	@mkdir -p $$(@D)
	@{ openroad -version; sha256sum $(3) $(BACK)/$(2).tcl $(BACK_COMMON); echo $(BACK_INPUT) $(BACK_SDC) threads $(SLICE_BACK_THREADS); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(BACK_OUT)/$(1).odb: $(BACK_OUT)/$(1).hash
	$(back_env) $(BACK_OPENROAD) $(BACK)/$(2).tcl > $(BACK_OUT)/$(1).log 2>&1 || { tail -30 $(BACK_OUT)/$(1).log; exit 1; }
	@grep -h '^stage\|^clock' $(BACK_OUT)/$(1).log || true

$(4): $(BACK_OUT)/$(1).odb ;
endef

$(eval $(call back_stage,4_1_cts,cts,$(BACK_INPUT)))
$(eval $(call back_stage,4_2_repair,cts_repair,$(BACK_OUT)/4_1_cts.odb))
$(eval $(call back_stage,5_1_global_route,global_route,$(BACK_OUT)/4_2_repair.odb))
$(eval $(call back_stage,5_2_detail_route,detail_route,$(BACK_OUT)/5_1_global_route.odb))
$(eval $(call back_stage,5_3_fill,fill,$(BACK_OUT)/5_2_detail_route.odb))
$(eval $(call back_stage,6_final,final,$(BACK_OUT)/5_3_fill.odb,$(BACK_OUT)/6_final.def $(BACK_OUT)/6_final.gds $(BACK_OUT)/6_final.spef))

.PRECIOUS: $(BACK_OUT)/%.hash

# views for the top, each corner in a session of its own
$(BACK_OUT)/6_final.lef: $(BACK_OUT)/6_final.odb $(BACK)/abstract.tcl
	$(back_env) $(BACK_OPENROAD) $(BACK)/abstract.tcl > $(BACK_OUT)/6_final_lef.log 2>&1 || { tail -30 $(BACK_OUT)/6_final_lef.log; exit 1; }

$(BACK_OUT)/6_final_%.lib: $(BACK_OUT)/6_final.odb $(BACK)/timing_model.tcl $(BACK_COMMON)
	$(back_env) CORNER=$* $(BACK_OPENROAD) $(BACK)/timing_model.tcl > $(BACK_OUT)/6_final_$*_lib.log 2>&1 \
	  || { tail -30 $(BACK_OUT)/6_final_$*_lib.log; exit 1; }

# picture of the routed slice
$(BACK_OUT)/6_final.png: $(BACK_OUT)/6_final.odb flow/pnr/picture.py
	PICTURE_DEF=$(BACK_OUT)/6_final.def PICTURE=$@ PICTURE_WIDTH=1000 klayout -zz -r flow/pnr/picture.py
