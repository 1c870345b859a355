# hand-off views of both levels, assembled from the final files of a signed-off build
.PHONY: handoff handoff-files handoff-views handoff-check handoff-bad handoff-manifest

HANDOFF := $(BUILD)/handoff
HANDOFF_JOBS ?= 4
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
HANDOFF_STA := sta -no_init -no_splash -threads 1 -exit
# the run that built the final files, for the manifest (a name from runs/, for example route_top_09)
HANDOFF_RUN ?=

HANDOFF_LEVELS := txc_slice txc_top
HANDOFF_MODES := func shift capture bist
HANDOFF_CORNERS := slow typical fast
HANDOFF_REPORT_MODES := func shift
HANDOFF_REPORT_CORNERS := slow fast
HANDOFF_SPEF := slow_maxrc typical fast_minrc

# The top's final files, its sign-off and its own checks, which can point at another build of the
# top beside the same slice
HANDOFF_TOP_FLOW ?= $(FLOW)/txc_top
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/txc_top
HANDOFF_TOP_OWN ?= $(BUILD)/own

handoff_flow = $(if $(filter txc_top,$(1)),$(HANDOFF_TOP_FLOW),$(FLOW)/$(1))
handoff_signoff = $(if $(filter txc_top,$(1)),$(HANDOFF_TOP_SIGNOFF),$(BUILD)/signoff/$(1))
handoff_own = $(if $(filter txc_top,$(1)),$(HANDOFF_TOP_OWN),$(BUILD)/own)
handoff_sources = $(foreach level,$(HANDOFF_LEVELS),$(level):$(call handoff_flow,$(level)):$(call handoff_signoff,$(level)):$(call handoff_own,$(level)))

# The final files are read as they stand and never rebuilt from here, so that a hand-off never
# starts the flow again: handoff-files only checks that they exist.
handoff_final = $(addprefix $(call handoff_flow,$(1))/6_final.,odb gds v spef) \
  $(addprefix $(call handoff_signoff,$(1))/,report.json ir/VDD.log ir/VSS.log) \
  $(call handoff_own,$(1))/ir/func_$(1).log $(call handoff_own,$(1))/ir/shift_$(1).log
HANDOFF_FINAL := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_final,$(level))) \
  $(FLOW)/txc_slice/6_final.lef $(foreach corner,$(HANDOFF_CORNERS),$(FLOW)/txc_slice/6_final_$(corner).lib)

handoff:
	@$(MAKE) --no-print-directory handoff-files
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-check
	@$(MAKE) --no-print-directory handoff-bad
	@$(MAKE) --no-print-directory handoff-manifest

# a file is copied only when it differs, so that the views written from it stay current
handoff_copy = mkdir -p $(dir $(2)) && { cmp -s $(1) $(2) || cp $(1) $(2); }

handoff-files:
	@missing=0; for file in $(HANDOFF_FINAL); do \
	  test -f $$file || { echo "handoff: $$file does not exist; make signoff builds it"; missing=1; }; \
	done; exit $$missing
	@for sources in $(handoff_sources); do \
	  IFS=: read level flow signoff own <<< "$$sources"; \
	  for ext in odb gds v; do $(call handoff_copy,$$flow/6_final.$$ext,$(HANDOFF)/$$level/$$level.$$ext); done; \
	  for spef in $(HANDOFF_SPEF); do $(call handoff_copy,$$flow/6_final.spef,$(HANDOFF)/$$level/$${level}_$$spef.spef); done; \
	  $(call handoff_copy,$$signoff/report.json,$(HANDOFF)/$$level/reports/signoff_report.json); \
	  for rail in VDD VSS; do \
	    $(call handoff_copy,$$signoff/ir/$$rail.log,$(HANDOFF)/$$level/reports/ir/signoff_workload_$$rail.log); \
	  done; \
	  $(call handoff_copy,$$own/ir/func_$$level.log,$(HANDOFF)/$$level/reports/ir/workload_1.25.log); \
	  $(call handoff_copy,$$own/ir/shift_$$level.log,$(HANDOFF)/$$level/reports/ir/shift_half_flops.log); \
	done
	@$(call handoff_copy,$(FLOW)/txc_slice/6_final.lef,$(HANDOFF)/txc_slice/txc_slice.lef)
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_copy,$(FLOW)/txc_slice/6_final_$$corner.lib,$(HANDOFF)/txc_slice/txc_slice_$$corner.lib); \
	done
	@echo "handoff: final files of $(HANDOFF_LEVELS) in $(HANDOFF), the top's from $(HANDOFF_TOP_FLOW)"

# timing sessions read copies of the sequential views without the clock gates' held-open condition
HANDOFF_LIBERTY := $(HANDOFF)/work/liberty/liberty.done
$(HANDOFF_LIBERTY): flow/handoff/liberty.tcl flow/common/timer_liberty.tcl flow/common/platform.tcl
	@mkdir -p $(@D)
	@LIBERTY_OUT=$(@D) tclsh flow/handoff/liberty.tcl
	@touch $@

handoff_env = HANDOFF=$(HANDOFF) LIBERTY_COPIES=$(HANDOFF)/work/liberty LEVEL=$(1) CORNER=$(2)
HANDOFF_SESSION := flow/handoff/session.tcl flow/common/platform.tcl $(HANDOFF_LIBERTY)
handoff_inputs = $(HANDOFF)/$(1)/$(1).odb $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(2).spef \
  $(if $(filter txc_top,$(1)),$(HANDOFF)/txc_slice/txc_slice_$(3).lib)

# Each mode's constraints as sign-off read them, written out at each corner with the comments of
# the committed constraints; the raw file keeps the timer's own output.
define handoff_sdc
$(HANDOFF)/$(1)/sdc/$(1)_$(2)_$(3).sdc: $(call handoff_inputs,$(1),$(word $(4),$(HANDOFF_SPEF)),$(3)) \
  $(HANDOFF_SESSION) flow/handoff/sdc.tcl flow/handoff/sdc_reasons.tcl sdc/margins.sdc $(wildcard sdc/$(1)/*.sdc)
	@mkdir -p $(HANDOFF)/work/sdc $$(@D)
	@$(call handoff_env,$(1),$(3)) MODE=$(2) SDC_OUT=$(HANDOFF)/work/sdc/$(1)_$(2)_$(3).raw.sdc \
	  $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl > $(HANDOFF)/work/sdc/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF)/work/sdc/$(1)_$(2)_$(3).log; exit 1; }
	@SDC_SOURCE=sdc/$(1)/$(2).sdc SDC_RAW=$(HANDOFF)/work/sdc/$(1)_$(2)_$(3).raw.sdc SDC_OUT=$$@ \
	  SDC_TITLE="$(2) mode of $(1) at the $(3) corner, written by flow/handoff/sdc.tcl from sdc/$(1)/$(2).sdc" \
	  tclsh flow/handoff/sdc_reasons.tcl
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach index,1 2 3,\
  $(eval $(call handoff_sdc,$(level),$(mode),$(word $(index),$(HANDOFF_CORNERS)),$(index))))))
HANDOFF_SDC := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/$(level)/sdc/$(level)_$(mode)_$(corner).sdc)))

# the top's abstract and timing models, written as the slice's are, one corner a session
$(HANDOFF)/txc_top/txc_top.lef: $(HANDOFF)/txc_top/txc_top.odb flow/handoff/abstract_top.tcl
	@mkdir -p $(HANDOFF)/work
	@HANDOFF=$(HANDOFF) $(HANDOFF_OPENROAD) flow/handoff/abstract_top.tcl > $(HANDOFF)/work/abstract_top.log 2>&1 \
	  || { tail -20 $(HANDOFF)/work/abstract_top.log; exit 1; }
	@echo "handoff: $@"

$(HANDOFF)/txc_top/txc_top_%.lib: $(HANDOFF)/txc_top/sdc/txc_top_func_%.sdc flow/handoff/timing_model_top.tcl $(HANDOFF_SESSION)
	@$(call handoff_env,txc_top,$*) MODEL_SDC=$< MODEL_OUT=$@ $(HANDOFF_OPENROAD) flow/handoff/timing_model_top.tcl \
	  > $(HANDOFF)/work/timing_model_top_$*.log 2>&1 || { tail -20 $(HANDOFF)/work/timing_model_top_$*.log; exit 1; }
	@echo "handoff: $@"
	@grep -h '^clock tree' $(HANDOFF)/work/timing_model_top_$*.log

handoff-views: $(HANDOFF_SDC) $(HANDOFF)/txc_top/txc_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/txc_top/txc_top_$(corner).lib)

# Each written SDC read back on the final netlist and parasitics in a session of its own, held to
# sign-off's setup and hold figures for its mode and corner; func and shift at SS and FF also
# write the timing reports.
define handoff_check
$(HANDOFF)/work/check/$(1)_$(2)_$(3).log: $(HANDOFF)/$(1)/sdc/$(1)_$(2)_$(3).sdc flow/handoff/check.tcl $(HANDOFF_SESSION) \
  $(HANDOFF)/$(1)/reports/signoff_report.json $(call handoff_inputs,$(1),$(word $(4),$(HANDOFF_SPEF)),$(3))
	@mkdir -p $$(@D) $(HANDOFF)/$(1)/reports/timing
	@$(call handoff_env,$(1),$(3)) MODE=$(2) CHECK_SDC=$$< CHECK_BASELINE=$(HANDOFF)/work/sdc/$(1)_$(2)_$(3).raw.check_setup \
	  SIGNOFF_REPORT=$(HANDOFF)/$(1)/reports/signoff_report.json \
	  REPORTS=$(if $(filter $(2),$(HANDOFF_REPORT_MODES)),$(if $(filter $(3),$(HANDOFF_REPORT_CORNERS)),$(HANDOFF)/$(1)/reports/timing/$(2)_$(3))) \
	  $(HANDOFF_STA) flow/handoff/check.tcl > $$@.new 2>&1 || { tail -20 $$@.new; exit 1; }
	@mv $$@.new $$@
	@grep -h '^check ' $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach index,1 2 3,\
  $(eval $(call handoff_check,$(level),$(mode),$(word $(index),$(HANDOFF_CORNERS)),$(index))))))

# Late and early clock-to-output times, since each model gives every output only the late one.
define handoff_clock_to_output
$(HANDOFF)/$(1)/reports/timing/clock_to_output_$(2).rpt: $(HANDOFF)/$(1)/sdc/$(1)_func_$(2).sdc flow/handoff/clock_to_output.tcl \
  $(HANDOFF_SESSION) $(call handoff_inputs,$(1),$(word $(3),$(HANDOFF_SPEF)),$(2))
	@mkdir -p $$(@D)
	@$(call handoff_env,$(1),$(2)) CHECK_SDC=$$< REPORT=$$@ $(HANDOFF_STA) flow/handoff/clock_to_output.tcl \
	  > $(HANDOFF)/work/clock_to_output_$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF)/work/clock_to_output_$(1)_$(2).log; exit 1; }
	@grep -h '^clock to output' $(HANDOFF)/work/clock_to_output_$(1)_$(2).log
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_clock_to_output,$(level),slow,1)))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_clock_to_output,$(level),fast,3)))

# every model's clock tree paths, the minimum at or below the maximum on each edge
HANDOFF_MODELS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib))
$(HANDOFF)/work/clock_tree.txt: $(HANDOFF_MODELS) flow/handoff/clock_tree.tcl
	@MODELS="$(HANDOFF_MODELS)" tclsh flow/handoff/clock_tree.tcl > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@

handoff-check: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/work/check/$(level)_$(mode)_$(corner).log))) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,slow fast,$(HANDOFF)/$(level)/reports/timing/clock_to_output_$(corner).rpt)) \
  $(HANDOFF)/work/clock_tree.txt
	@cat $(filter %.log,$^) | grep -h '^check ' > $(HANDOFF)/work/check/summary.txt
	@for level in $(HANDOFF_LEVELS); do grep " $$level " $(HANDOFF)/work/check/summary.txt > $(HANDOFF)/$$level/reports/sdc_check.txt; done
	@cat $(HANDOFF)/work/check/summary.txt
	@grep -h '^clock to output' $(HANDOFF)/work/clock_to_output_*.log
	@cat $(HANDOFF)/work/clock_tree.txt

# The read-back must fail on a written SDC from which one port's input delays are removed, and
# the clock tree check on the top's fast model with its minimum and maximum swapped.
HANDOFF_BAD_SDC := $(HANDOFF)/work/bad/txc_slice_func_slow_no_port_delay.sdc
HANDOFF_BAD_MODEL := $(HANDOFF)/work/bad/txc_top_fast_swapped.lib
handoff-bad: $(HANDOFF)/txc_slice/sdc/txc_slice_func_slow.sdc $(HANDOFF)/txc_top/txc_top_fast.lib
	@mkdir -p $(dir $(HANDOFF_BAD_SDC))
	@port=$$(grep -m1 '^set_input_delay' $< | grep -o 'get_ports {[^}]*}'); \
	  awk -v port="$$port" '!(/^set_input_delay/ && index($$0, port))' $< > $(HANDOFF_BAD_SDC); \
	  echo "handoff-bad: input delays of $$port removed"
	@if $(call handoff_env,txc_slice,slow) MODE=func CHECK_SDC=$(HANDOFF_BAD_SDC) \
	  CHECK_BASELINE=$(HANDOFF)/work/sdc/txc_slice_func_slow.raw.check_setup \
	  SIGNOFF_REPORT=$(HANDOFF)/txc_slice/reports/signoff_report.json REPORTS= \
	  $(HANDOFF_STA) flow/handoff/check.tcl > $(HANDOFF)/work/bad/check.log 2>&1; then \
	  echo "handoff-bad: the read-back passed an SDC without a port delay"; exit 1; fi
	@grep -h '^FAIL .*check_setup finds other items' $(HANDOFF)/work/bad/check.log \
	  || { echo "handoff-bad: the read-back failed for another reason"; \
	  tail -20 $(HANDOFF)/work/bad/check.log; exit 1; }
	@echo "handoff-bad: the missing port delay was found"
	@sed -e 's/min_clock_tree_path/swapped_clock_tree_path/; s/max_clock_tree_path/min_clock_tree_path/; s/swapped_clock_tree_path/max_clock_tree_path/' \
	  $(HANDOFF)/txc_top/txc_top_fast.lib > $(HANDOFF_BAD_MODEL)
	@if MODELS=$(HANDOFF_BAD_MODEL) tclsh flow/handoff/clock_tree.tcl > $(HANDOFF)/work/bad/clock_tree.txt 2>&1; then \
	  echo "handoff-bad: the clock tree check passed a model with its minimum and maximum swapped"; exit 1; fi
	@grep -h '^FAIL .*lies above' $(HANDOFF)/work/bad/clock_tree.txt \
	  || { echo "handoff-bad: the clock tree check failed for another reason"; cat $(HANDOFF)/work/bad/clock_tree.txt; exit 1; }
	@echo "handoff-bad: the swapped clock tree paths were found"

handoff-manifest:
	@HANDOFF=$(HANDOFF) HANDOFF_RUN="$(HANDOFF_RUN)" HANDOFF_SOURCES="$(handoff_sources)" tclsh flow/handoff/manifest.tcl
