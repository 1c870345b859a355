# Release 1.1 from a clean checkout: 1.0's make signoff (renewing runs/signoff.csv), the ECO of the
# top and its sign-off with the release bars and its own scripts, the slice's release bars, and
# the hand-off views of the slice and the ECO'd top
.PHONY: release release-slice release-top release-eco

# the run name that the hand-off manifest records, for example eco_top_02
RELEASE_RUN ?=
RELEASE_JOBS ?= 4

release:
	@test -n "$(RELEASE_RUN)" || { echo "release: give RELEASE_RUN, the run's name in runs/"; exit 1; }
	$(MAKE) --no-print-directory final-slice views-slice synth-top
	$(MAKE) --no-print-directory final-top power-sources-top
	$(MAKE) --no-print-directory -j2 signoff-and-release-slice eco
	$(MAKE) --no-print-directory eco-signoff ECO_SIGNOFF_FLAGS=--release SIGNOFF_JOBS=$(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory handoff HANDOFF_RUN=$(RELEASE_RUN) HANDOFF_TOP_FLOW=$(ECO_TOP) \
	  HANDOFF_TOP_SIGNOFF=$(ECO_SIGNOFF) HANDOFF_TOP_OWN=$(ECO_OWN)

# Once both levels are built as make signoff builds them, 1.0's sign-off and the slice's release
# bars run beside the ECO, which reads only 1.0's final files.
.PHONY: signoff-and-release-slice
signoff-and-release-slice:
	$(MAKE) --no-print-directory signoff SIGNOFF_RECORD=--record
	$(MAKE) --no-print-directory release-slice

release-slice:
	signoff run signoff/txc_slice.toml -j $(RELEASE_JOBS) --release --out $(BUILD)/signoff/release_slice

# 1.0's top with the release bars
release-top:
	signoff run signoff/txc_top.toml -j $(RELEASE_JOBS) --release --out $(BUILD)/signoff/release_top
