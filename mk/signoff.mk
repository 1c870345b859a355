# both levels from the checkout to GDS, the sign-off command on each, then the own scripts
.PHONY: signoff-slice signoff-top

SIGNOFF_JOBS ?= 8

signoff-slice: final-slice views-slice
	signoff run signoff/txc_slice.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/txc_slice

signoff-top: final-top power-sources-top
	signoff run signoff/txc_top.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/txc_top

# a level that fails does not stop the next, but the target fails
signoff:
	$(MAKE) --no-print-directory -k signoff-slice signoff-top scan-sim-slice-final scan-sim-top-final own
