# model checking of the record protocol, the slice pipeline and the register port, outside CI
.PHONY: model model-faults model-tools

MODEL := $(BUILD)/murphi
MODEL_TIMEOUT := 300
MODEL_THREADS := 2

# second pipeline configuration: two queues, a two-slot window on two banks, a one-slot scan
PIPELINE_QUEUES := -e 's/^  QUEUES: .*/  QUEUES: 2;/' -e 's/^  WINDOW: .*/  WINDOW: 2;/' \
  -e 's/^  MODULUS: .*/  MODULUS: 4;/' -e 's/^  BANKS: .*/  BANKS: 2;/' -e 's/^  SCAN_WIDTH: .*/  SCAN_WIDTH: 1;/' \
  -e 's/^  FAULTY_ISSUES: .*/  FAULTY_ISSUES: false;/' -e 's/^  EVENT_BACKPRESSURE: .*/  EVENT_BACKPRESSURE: false;/'

# third pipeline configuration: slots issued on a second buffer, over four laps of a two-slot window, and
# a sweep of three rows
PIPELINE_LAPS := -e 's/^  WINDOW: .*/  WINDOW: 2;/' -e 's/^  MODULUS: .*/  MODULUS: 8;/' -e 's/^  GAPS: .*/  GAPS: 2;/' \
  -e 's/^  SWEEP_ROWS: .*/  SWEEP_ROWS: 3;/' -e 's/^  FAULTY_ISSUES: .*/  FAULTY_ISSUES: false;/' \
  -e 's/^  SECOND_ISSUES: .*/  SECOND_ISSUES: true;/' -e 's/^  EVENT_BACKPRESSURE: .*/  EVENT_BACKPRESSURE: false;/'

# a copy missing its mark shows first with a one-slot scan and a one-row sweep
LAPS_MARK_HELD_COPIES := -e 's/^  SCAN_WIDTH: .*/  SCAN_WIDTH: 1;/' -e 's/^  SWEEP_ROWS: .*/  SWEEP_ROWS: 1;/'

PROTOCOL_FAULTS := HOLD_COMPLETION TAIL_FURTHEST REUSE_ON_SAME_PORT
LAP_FAULTS := FLAG_BEHIND_TAIL LIST_AT_COMPLETION SKIP_WRITTEN LOW_AT_ROUND_END HOLD_AT_SPAN MARK_HELD_COPIES \
  RELEASE_HELD_SCAN
PIPELINE_FAULTS := WAIT_SAME_BUFFER TAIL_FURTHEST OPEN_WITH_TAIL ISSUE_ALONE ISSUE_BLOCK MERGE_AT_READ_EDGE \
  DROP_COPY_ON_ISSUE REQUEST_STAYS_AT_START HEAD_AT_TAIL SCAN_AFTER_WRITEBACK SCAN_AGAIN_AT_WIDTH $(LAP_FAULTS)

# SCHEME_1V1 false is release 1.0's front end
REGISTER_FAULTS := SCHEME_1V1 LINK_OFF_REGISTER_RESET START_AFTER_HOLD_OFF START_AFTER_LINK \
  HOST_HALF_OFF_CORE_RESET REQUEST_WHILE_WAITING HELD_COMMAND ACK_UNTIL_RELEASE RDATA_WITH_ACK

# The register model proves progress by its liveness property, which also covers deadlock. The third
# pipeline configuration does not finish in the time limit, so its normal run stops at LAPS_BOUND cycles.
LAPS_BOUND := 50
register_flags = case $(1) in register*) echo --deadlock-detection off ;; pipeline_laps) echo --bound $(LAPS_BOUND) ;; esac

# generate, compile and run one verifier; status 0 no error, 1 error found, 124 time-out
define verify
	rumur $(3) --threads $(2) $(MODEL)/$(1).m --output $(MODEL)/$(1).c > $(MODEL)/$(1).rumur.log 2>&1 \
	  || { cat $(MODEL)/$(1).rumur.log; exit 2; }; \
	cc -std=c11 -O2 -mcx16 -o $(MODEL)/$(1) $(MODEL)/$(1).c -lpthread > $(MODEL)/$(1).cc.log 2>&1 \
	  || { tail -20 $(MODEL)/$(1).cc.log; exit 2; }; \
	timeout $(MODEL_TIMEOUT) $(MODEL)/$(1) > $(MODEL)/$(1).log 2>&1
endef

summary = grep -h "states, .* rules fired" $(MODEL)/$(1).log | sed 's/^[[:space:]]*//'
message = awk '/error trace for the error/ { found = 1; next } found && NF { sub(/^[ \t]+/, ""); print; exit } \
  /liveness property .* violated|cover .* not hit/ { sub(/^[ \t]+/, ""); sub(/:$$/, ""); print; exit }' $(MODEL)/$(1).log

model-tools:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }

model: model-tools
	@mkdir -p $(MODEL)
	@cp murphi/txc_protocol.m $(MODEL)/protocol.m
	@cp murphi/txc_pipeline.m $(MODEL)/pipeline.m
	@sed $(PIPELINE_QUEUES) murphi/txc_pipeline.m > $(MODEL)/pipeline_queues.m
	@sed $(PIPELINE_LAPS) murphi/txc_pipeline.m > $(MODEL)/pipeline_laps.m
	@cp murphi/txc_register.m $(MODEL)/register.m
	@failed=0; \
	for name in protocol pipeline pipeline_queues pipeline_laps register; do \
	  flags=$$($(call register_flags,$$name)); \
	  ( $(call verify,$$name,$(MODEL_THREADS),$$flags) ); status=$$?; \
	  case $$status in \
	    0) grep -q "No error found" $(MODEL)/$$name.log || status=3 ;; \
	  esac; \
	  case $$status in \
	    0) echo "model $$name: no error, $$($(call summary,$$name))" ;; \
	    1) echo "model $$name: FAILED, $$($(call message,$$name)), trace in $(MODEL)/$$name.log"; failed=1 ;; \
	    124) echo "model $$name: FAILED, timed out after $(MODEL_TIMEOUT) s"; failed=1 ;; \
	    *) echo "model $$name: FAILED, the verifier did not run to its end (status $$status)"; failed=1 ;; \
	  esac; \
	done; \
	exit $$failed

# Each run leaves out one rule and must end with a counterexample. The rules of the mend run in the third
# configuration.
model-faults: model-tools
	@mkdir -p $(MODEL)
	@for rule in $(PROTOCOL_FAULTS); do \
	  sed "s/^  $$rule: true;/  $$rule: false;/" murphi/txc_protocol.m > $(MODEL)/protocol_without_$$rule.m; \
	done
	@for rule in $(filter-out $(LAP_FAULTS),$(PIPELINE_FAULTS)); do \
	  sed "s/^  $$rule: true;/  $$rule: false;/" murphi/txc_pipeline.m > $(MODEL)/pipeline_without_$$rule.m; \
	done
	@$(foreach rule,$(filter $(LAP_FAULTS),$(PIPELINE_FAULTS)),sed $(PIPELINE_LAPS) $(LAPS_$(rule)) \
	  -e 's/^  $(rule): true;/  $(rule): false;/' \
	  murphi/txc_pipeline.m > $(MODEL)/pipeline_without_$(rule).m;)
	@for rule in $(REGISTER_FAULTS); do \
	  sed "s/^  $$rule: true;/  $$rule: false;/" murphi/txc_register.m > $(MODEL)/register_without_$$rule.m; \
	done
	@failed=0; \
	for name in $(addprefix protocol_without_,$(PROTOCOL_FAULTS)) $(addprefix pipeline_without_,$(PIPELINE_FAULTS)) \
	    $(addprefix register_without_,$(REGISTER_FAULTS)); do \
	  flags=$$($(call register_flags,$$name)); \
	  ( $(call verify,$$name,1,$$flags) ); status=$$?; \
	  if [ $$status -eq 1 ] && grep -q -e "error trace for the error" -e "liveness property .* violated" $(MODEL)/$$name.log; then \
	    echo "model $$name: counterexample, $$($(call message,$$name)), $$($(call summary,$$name))"; \
	  else \
	    echo "model $$name: FAILED, no counterexample (status $$status)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
