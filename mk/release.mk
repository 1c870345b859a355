# the release from a clean checkout: make signoff (renewing runs/signoff.csv), sign-off's release
# bars on both levels, each in a folder of its own, and the hand-off views of both levels
.PHONY: release release-slice release-top

# the run name that the hand-off manifest records, for example route_top_13
RELEASE_RUN ?=
RELEASE_JOBS ?= 4

release:
	@test -n "$(RELEASE_RUN)" || { echo "release: give RELEASE_RUN, the run's name in runs/"; exit 1; }
	$(MAKE) --no-print-directory signoff SIGNOFF_RECORD=--record
	$(MAKE) --no-print-directory -j2 release-slice release-top
	$(MAKE) --no-print-directory handoff HANDOFF_RUN=$(RELEASE_RUN)

release-slice:
	signoff run signoff/txc_slice.toml -j $(RELEASE_JOBS) --release --out $(BUILD)/signoff/release_slice

release-top:
	signoff run signoff/txc_top.toml -j $(RELEASE_JOBS) --release --out $(BUILD)/signoff/release_top
