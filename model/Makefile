BUILD ?= /var/cache/sifaka/build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300

MESSAGES_RUNS := messages messages_three_agents messages_no_order messages_stale_ack messages_stale_ack_dropped
PIPELINE_RUNS := pipeline pipeline_full_rate pipeline_surplus_ack pipeline_no_hold pipeline_replay_places pipeline_no_reservation pipeline_ack_wrap

.PHONY: model tool $(MESSAGES_RUNS) $(PIPELINE_RUNS)

model: $(MESSAGES_RUNS) $(PIPELINE_RUNS)

tool:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt package rumur)"; exit 1; }
	@mkdir -p $(BUILD)

# $(call check,run,model,constant=value ...,expected line or PASS,rumur options)
# A run with an expected error fails when the verifier does not report it.
define check
	@set -e; \
	run=$(BUILD)/$(1); \
	: > $$run.sed; \
	for setting in $(3); do \
	  printf 's/^\\(  %s : \\).*;/\\1%s;/\n' "$${setting%%=*}" "$${setting#*=}" >> $$run.sed; \
	done; \
	sed -f $$run.sed $(2).m > $$run.m; \
	$(RUMUR) --quiet --threads $(THREADS) $(5) --output $$run.c $$run.m; \
	$(CC) -O2 -mcx16 -o $$run $$run.c -lpthread; \
	start=$$(date +%s); \
	status=0; \
	timeout $(TIME_LIMIT) $$run > $$run.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states' $$run.log | tail -n 1); \
	if [ $$status -eq 124 ]; then \
	  echo "FAIL $(1): over $(TIME_LIMIT) s"; exit 1; \
	elif [ "$(4)" = PASS ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $$run.log; then \
	    echo "PASS $(1): $$states, $$seconds s"; \
	  else \
	    echo "FAIL $(1): $$(grep -A 2 'error trace for' $$run.log | tail -n 1)"; exit 1; \
	  fi; \
	else \
	  if [ $$status -ne 0 ] && grep -qF '$(4)' $$run.log; then \
	    echo "PASS $(1): found '$(4)', $$states, $$seconds s"; \
	  else \
	    echo "FAIL $(1): expected '$(4)', see $$run.log"; exit 1; \
	  fi; \
	fi
endef

# message model

messages: tool
	$(call check,$@,messages,,PASS)

messages_three_agents: tool
	$(call check,$@,messages,AGENT_COUNT=3 LINE_COUNT=2 WAY_COUNT=1,PASS)

messages_no_order: tool
	$(call check,$@,messages,ORDER_RULE=false,every holder is tracked)

messages_stale_ack: tool
	$(call check,$@,messages,RESET_CLEARS_ACKNOWLEDGMENTS=false,acknowledgment matches no recall)

messages_stale_ack_dropped: tool
	$(call check,$@,messages,RESET_CLEARS_ACKNOWLEDGMENTS=false SURPLUS_ACKNOWLEDGMENT_IS_ERROR=false,every holder is tracked)

# pipeline model

pipeline: tool
	$(call check,$@,pipeline,,PASS)

# four replay places let requests issue back to back, and the search stops
# at 16 cycles because the full space does not fit the time limit
pipeline_full_rate: tool
	$(call check,$@,pipeline,AGENT_COUNT=1 LINE_COUNT=3 REPLAY_PLACES=4,PASS,--bound 16)

pipeline_surplus_ack: tool
	$(call check,$@,pipeline,AGENT_COUNT=1 SURPLUS_ACKNOWLEDGMENT=true,PASS)

pipeline_no_hold: tool
	$(call check,$@,pipeline,FORWARD_HOLD=false,S4 works from stale set data)

pipeline_replay_places: tool
	$(call check,$@,pipeline,AGENT_COUNT=1 REPLAY_PLACES=2,deadlock)

pipeline_no_reservation: tool
	$(call check,$@,pipeline,AGENT_COUNT=1 REPLAY_RESERVATION=false,replay queue overflow)

pipeline_ack_wrap: tool
	$(call check,$@,pipeline,AGENT_COUNT=1 ACK_MATCH_DUE_ONLY=false SURPLUS_ACKNOWLEDGMENT=true,deadlock)
