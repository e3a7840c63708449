# Protocol models

MODEL_DIR ?= build/model
MODEL_THREADS ?= 2
MODEL_LIMIT ?= 300
MODEL_CC ?= cc
MODEL_RUMUR ?= rumur

# Runs: model, constants, and the error that a run must end with
MODEL_RUNS = link_obey link_continue link_junk link_spurious link_release \
             link_release_all link_release_sent link_queue link_long link_follow \
             alloc_built_output0 alloc_built_outputs alloc_built_stall alloc_built_move \
             alloc_output0 alloc_outputs alloc_stall alloc_t2 alloc_second \
             alloc_cap_plain alloc_cap_late alloc_cap_zero alloc_move alloc_tail \
             response_once response_delay response_delay_once response_delay_short \
             response_1_2 response_early response_window_short response_window_long \
             response_level levels_built levels_unbounded levels_release_1_5

LINK_OBEY = PACKETS=2 JUNK=0 SPURIOUS=0 RESETS=1 QUEUE=1 QUEUE_CLEAR=true FLUSH_RULE=1
LINK_RELEASE = PACKETS=1 JUNK=0 SPURIOUS=0 RESETS=1 QUEUE=2 QUEUE_CLEAR=true \
               SENDER_ENDS=true BOUNDED_TRIP=true FOLLOW_PARTNER=false

link_obey_MODEL = link
link_obey_CONST = $(LINK_OBEY) SENDER_ENDS=true BOUNDED_TRIP=true FOLLOW_PARTNER=false

link_continue_MODEL = link
link_continue_CONST = $(LINK_OBEY) SENDER_ENDS=false BOUNDED_TRIP=true FOLLOW_PARTNER=false

link_junk_MODEL = link
link_junk_CONST = PACKETS=1 JUNK=1 SPURIOUS=0 RESETS=1 QUEUE=1 QUEUE_CLEAR=true FLUSH_RULE=1 \
                  SENDER_ENDS=true BOUNDED_TRIP=true FOLLOW_PARTNER=false

link_spurious_MODEL = link
link_spurious_CONST = PACKETS=1 JUNK=0 SPURIOUS=1 RESETS=1 QUEUE=1 QUEUE_CLEAR=true FLUSH_RULE=1 \
                      SENDER_ENDS=true BOUNDED_TRIP=true FOLLOW_PARTNER=false

link_release_MODEL = link
link_release_CONST = $(LINK_RELEASE) FLUSH_RULE=1

link_release_all_MODEL = link
link_release_all_CONST = $(LINK_RELEASE) FLUSH_RULE=0
link_release_all_FAILS = next hop sees a head inside an open packet

link_release_sent_MODEL = link
link_release_sent_CONST = $(LINK_RELEASE) FLUSH_RULE=2
link_release_sent_FAILS = next hop sees a head inside an open packet

link_queue_MODEL = link
link_queue_CONST = PACKETS=2 JUNK=0 SPURIOUS=0 RESETS=1 QUEUE=1 QUEUE_CLEAR=false FLUSH_RULE=1 \
                   SENDER_ENDS=true BOUNDED_TRIP=true FOLLOW_PARTNER=false
link_queue_FAILS = invariant "credits conserved" failed

link_long_MODEL = link
link_long_CONST = $(LINK_OBEY) SENDER_ENDS=true BOUNDED_TRIP=false FOLLOW_PARTNER=false
link_long_FAILS = invariant "credits conserved" failed

link_follow_MODEL = link
link_follow_CONST = $(LINK_OBEY) SENDER_ENDS=true BOUNDED_TRIP=true FOLLOW_PARTNER=true
link_follow_FAILS = deadlock

# Allocation: input 0 sends on both VCs, input 1 on VC 0, and the routes
# are bit masks over (output, output VC), bit 2*output + output VC.
# ALLOC_BUILT is the RTL as built, without the ownership cap and the ready
# rank, and ALLOC adds both as first proposed.
ALLOC_BUILT = QUEUE=1 OWN_CAP=1 T2_RULE=true SECOND_RULE=true CAP_RULE=0 \
              CAP_COUNTS_REQUESTS=true READY_RANK=false MOVE_REQUEST=false TAIL_RULE=true
ALLOC = $(filter-out CAP_RULE=% READY_RANK=%,$(ALLOC_BUILT)) CAP_RULE=2 READY_RANK=true

# Settings. SA_LIMIT is the smallest switch wait that passes in each.
OUTPUT0 = RESPONSE=true STALLS=0 SA_LIMIT=2 PROGRESS_LIMIT=1 ORDER_TAGS=true \
          LENGTH_1=2 ROUTES_0=3 ROUTES_1=1
OUTPUTS = RESPONSE=true STALLS=0 SA_LIMIT=3 PROGRESS_LIMIT=1 ORDER_TAGS=false \
          LENGTH_1=2 ROUTES_0=6 ROUTES_1=1
STALL = RESPONSE=false STALLS=1 SA_LIMIT=2 PROGRESS_LIMIT=0 ORDER_TAGS=false \
        LENGTH_1=2 ROUTES_0=3 ROUTES_1=1

alloc_built_output0_MODEL = alloc
alloc_built_output0_CONST = $(ALLOC_BUILT) $(OUTPUT0)

alloc_built_outputs_MODEL = alloc
alloc_built_outputs_CONST = $(ALLOC_BUILT) $(OUTPUTS)

alloc_built_stall_MODEL = alloc
alloc_built_stall_CONST = $(ALLOC_BUILT) $(STALL)

alloc_built_move_MODEL = alloc
alloc_built_move_CONST = $(filter-out MOVE_REQUEST=%,$(ALLOC_BUILT)) MOVE_REQUEST=true \
                         $(filter-out ROUTES_0=%,$(OUTPUT0)) ROUTES_0=1
alloc_built_move_FAILS = output VC granted twice to another requester while a head waits

ALLOC_OUTPUT0 = $(ALLOC) $(OUTPUT0)

alloc_output0_MODEL = alloc
alloc_output0_CONST = $(ALLOC_OUTPUT0)

alloc_outputs_MODEL = alloc
alloc_outputs_CONST = $(ALLOC) $(OUTPUTS)

alloc_stall_MODEL = alloc
alloc_stall_CONST = $(ALLOC) $(STALL)

alloc_t2_MODEL = alloc
alloc_t2_CONST = $(filter-out T2_RULE=%,$(ALLOC_OUTPUT0)) T2_RULE=false
alloc_t2_FAILS = word written twice into one spine slot

alloc_second_MODEL = alloc
alloc_second_CONST = $(filter-out SECOND_RULE=%,$(ALLOC_OUTPUT0)) SECOND_RULE=false
alloc_second_FAILS = output queue overflow

alloc_cap_plain_MODEL = alloc
alloc_cap_plain_CONST = $(filter-out CAP_RULE=%,$(ALLOC_OUTPUT0)) CAP_RULE=1
alloc_cap_plain_FAILS = cap holds a head behind an equal or lower hop count

alloc_cap_late_MODEL = alloc
alloc_cap_late_CONST = $(filter-out CAP_COUNTS_REQUESTS=%,$(ALLOC_OUTPUT0)) CAP_COUNTS_REQUESTS=false
alloc_cap_late_FAILS = invariant "ownership cap" failed

alloc_cap_zero_MODEL = alloc
alloc_cap_zero_CONST = $(filter-out CAP_RULE=% OWN_CAP=%,$(ALLOC_OUTPUT0)) CAP_RULE=1 OWN_CAP=0
alloc_cap_zero_FAILS = invariant "progress" failed

alloc_move_MODEL = alloc
alloc_move_CONST = $(filter-out MOVE_REQUEST=% CAP_RULE=% ROUTES_0=%,$(ALLOC_OUTPUT0)) \
                   MOVE_REQUEST=true CAP_RULE=0 ROUTES_0=1
alloc_move_FAILS = output VC granted twice to another requester while a head waits

alloc_tail_MODEL = alloc
alloc_tail_CONST = $(filter-out TAIL_RULE=%,$(ALLOC_OUTPUT0)) TAIL_RULE=false
alloc_tail_FAILS = flit sent on an output VC that its VC does not own

# Configuration response: release 1.3's rule on a host link of zero delay,
# and the runs that change it as named. WINDOW is the decoder's wait after
# the grant in cycles beyond the words ahead, OUTCOME 0 asks one copy of
# every read, 1 the stated outcome on a link of one cycle, 2 no second copy.
RESPONSE = DELAY=0 MIN_LOW=1 QUEUE=16 WINDOW=3 LEAVE_RULE=true CREDIT_RULE=true \
           ROUTER_LEVEL=true LEVEL_GATE=true OUTCOME=0
RESPONSE_DELAY = $(filter-out DELAY=% MIN_LOW=%,$(RESPONSE)) DELAY=1 MIN_LOW=3

response_once_MODEL = response
response_once_CONST = $(RESPONSE)

response_delay_MODEL = response
response_delay_CONST = $(filter-out OUTCOME=%,$(RESPONSE_DELAY)) OUTCOME=1

response_delay_once_MODEL = response
response_delay_once_CONST = $(RESPONSE_DELAY)
response_delay_once_FAILS = invariant "finished read got its response" failed

response_delay_short_MODEL = response
response_delay_short_CONST = $(filter-out MIN_LOW=% OUTCOME=%,$(RESPONSE_DELAY)) MIN_LOW=1 OUTCOME=2
response_delay_short_FAILS = invariant "no second copy" failed

response_1_2_MODEL = response
response_1_2_CONST = $(filter-out LEAVE_RULE=% CREDIT_RULE=% LEVEL_GATE=%,$(RESPONSE)) LEAVE_RULE=false CREDIT_RULE=false \
  LEVEL_GATE=false
response_1_2_FAILS = invariant "finished read got its response" failed

response_early_MODEL = response
response_early_CONST = $(filter-out CREDIT_RULE=%,$(RESPONSE)) CREDIT_RULE=false
response_early_FAILS = invariant "copy on tx after the quiet time" failed

response_window_short_MODEL = response
response_window_short_CONST = $(filter-out WINDOW=%,$(RESPONSE)) WINDOW=2
response_window_short_FAILS = invariant "finished read got its response" failed

response_window_long_MODEL = response
response_window_long_CONST = $(filter-out WINDOW=%,$(RESPONSE)) WINDOW=4
response_window_long_FAILS = invariant "no second copy" failed

response_level_MODEL = response
response_level_CONST = $(filter-out LEVEL_GATE=%,$(RESPONSE)) LEVEL_GATE=false
response_level_FAILS = invariant "finished read got its response" failed

# Own ready level: the host and port 3 with one VC, partner 3 sending each
# flit from output 3 back for port 0, and bounded dips of both partners
LEVELS = DEPTH=2 HOST_DIPS=3 FABRIC_DIPS=2 RISE_WAITS_FOR_TAILS=false OWN_LEVEL_WAIT=true

# The level may rise with a zero tail pending in any cycle once the FIFO is
# clear and the partner's level is back, which holds the design's rise
# after ZERO_TAIL_WAIT cycles, since the model counts no cycles
levels_built_MODEL = levels
levels_built_CONST = $(LEVELS)

levels_unbounded_MODEL = levels
levels_unbounded_CONST = $(filter-out RISE_WAITS_FOR_TAILS=%,$(LEVELS)) RISE_WAITS_FOR_TAILS=true
levels_unbounded_FAILS = deadlock

levels_release_1_5_MODEL = levels
levels_release_1_5_CONST = $(filter-out OWN_LEVEL_WAIT=% RISE_WAITS_FOR_TAILS=%,$(LEVELS)) OWN_LEVEL_WAIT=false RISE_WAITS_FOR_TAILS=true
levels_release_1_5_FAILS = invariant "credits conserved" failed

.PHONY: model model-tools model-clean

model: $(foreach run,$(MODEL_RUNS),$(MODEL_DIR)/$(run).result)
	@echo "model: summary"
	@cat $^

# Install the model checker from the distribution
model-tools:
	command -v rumur > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	rumur --version

model-clean:
	rm -rf $(MODEL_DIR)

$(MODEL_DIR):
	mkdir -p $@

# One run: prefix the constants, generate C, compile, check, judge.
# A run that must fail uses one thread, so that its trace is the shortest
# one and the same on every machine.
#   $(call model_run,RUN)
define model_run
$(MODEL_DIR)/$(1).result: model/murphi/$($(1)_MODEL).m mk/murphi.mk | $(MODEL_DIR)
	@command -v $(MODEL_RUMUR) > /dev/null || { echo "model $(1): FAIL, $(MODEL_RUMUR) not found (make model-tools)"; exit 1; }
	@echo "model $(1): generating"
	@{ echo "-- Generated by mk/murphi.mk for run $(1) from $$<"; \
	   echo "const"; \
	   $(foreach c,$($(1)_CONST),echo "  $(subst =,: ,$(c));";) \
	   cat $$<; } > $(MODEL_DIR)/$(1).m
	@$(MODEL_RUMUR) --threads $(if $($(1)_FAILS),1,$(MODEL_THREADS)) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	@$(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@echo "model $(1): checking, limit $(MODEL_LIMIT) s"
	@status=0; \
	 timeout $(MODEL_LIMIT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$$$?; \
	 states=$$$$(grep -E '^[[:space:]]*[0-9]+ states, ' $(MODEL_DIR)/$(1).log | sed 's/^[[:space:]]*//'); \
	 if [ $$$$status -eq 124 ]; then \
	   echo "model $(1): FAIL, over $(MODEL_LIMIT) s"; exit 1; \
	 fi; \
	 if [ -z "$$$$states" ]; then \
	   echo "model $(1): FAIL, no result in $(MODEL_DIR)/$(1).log"; tail -5 $(MODEL_DIR)/$(1).log; exit 1; \
	 fi; \
	 if [ -z '$($(1)_FAILS)' ]; then \
	   if [ $$$$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
	     echo "$(1): pass, $$$$states" > $$@; \
	   else \
	     echo "model $(1): FAIL, expected no error"; \
	     grep -A2 'error trace for' $(MODEL_DIR)/$(1).log | tail -1; \
	     grep 'not hit' $(MODEL_DIR)/$(1).log; exit 1; \
	   fi; \
	 else \
	   if [ $$$$status -ne 0 ] && grep -A2 'error trace for' $(MODEL_DIR)/$(1).log | grep -qF '$($(1)_FAILS)'; then \
	     printf '%s: fails as expected (%s), %s\n' '$(1)' '$($(1)_FAILS)' "$$$$states" > $$@; \
	   else \
	     printf 'model %s: FAIL, expected the error: %s\n' '$(1)' '$($(1)_FAILS)'; \
	     grep -A2 'error trace for' $(MODEL_DIR)/$(1).log | tail -1; exit 1; \
	   fi; \
	 fi
	@cat $$@
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_run,$(run))))
