# both levels from the checkout to GDS, the sign-off command on each, then the own scripts
.PHONY: signoff-slice signoff-top

SIGNOFF_JOBS ?= 8
# SIGNOFF_RECORD=--record renews runs/signoff.csv from the runs' figures (sign-off's record check)
SIGNOFF_RECORD ?=

signoff-slice: final-slice views-slice
	signoff run signoff/txc_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/txc_slice

signoff-top: final-top power-sources-top
	signoff run signoff/txc_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/txc_top

# Four phases, each a make of its own, so that -j can run targets side by side within a phase.
# back_top.mk reads which of the slice's logs and GDS exist when make starts, so the top's stages
# start only in a make that begins after the slice is routed and streamed; the workload IR check
# reads the power that the top's sign-off run measured. A phase that fails does not stop the
# next, but the target fails.
signoff:
	@s=0; \
	$(MAKE) --no-print-directory -k final-slice views-slice synth-top || s=1; \
	$(MAKE) --no-print-directory -k signoff-slice final-top power-sources-top || s=1; \
	$(MAKE) --no-print-directory -k signoff-top scan-sim-slice-final scan-sim-top-final \
	  $(filter-out own-ir-workload,$(OWN_CHECKS)) || s=1; \
	$(MAKE) --no-print-directory -k own-ir-workload || s=1; \
	exit $$s
