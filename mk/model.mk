model_default_goal := $(.DEFAULT_GOAL)

MODEL_DIR := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_RUMUR_FLAGS := --quiet --colour off --pack-state off --threads $(MODEL_THREADS)
MODEL_RUNS := miss_protocol table_pipeline_w4 table_pipeline_w6 cross_channel table_first victim_counts

# copies that must fail, each on its own check
MODEL_FAILS := cross_channel_present table_first_off join_cap_off flight_count_off owed_clear_off
MODEL_LIVENESS := liveness property "every read returns and every victim is activated once quiet" violated
cross_channel_present_expect := $(MODEL_LIVENESS)
table_first_off_expect := deadlock
join_cap_off_expect := joins passed 1 + J
flight_count_off_expect := no free miss entry
owed_clear_off_expect := $(MODEL_LIVENESS)

# constants set in each copy of the cross-channel model, the two-tracker
# copies with one marked activate in flight and a queue of three to stay
# within minutes
# the safety copies leave the scheduler and the hold timer free
CROSS_MODELS := cross_channel table_first victim_counts $(MODEL_FAILS)
FREE_SCHEDULER := TABLE_FIRST=false PROMPT_TAKE=false LONG_HOLD=false
cross_channel_set := FLIGHTS=1 QUEUE_DEPTH=3 $(FREE_SCHEDULER) DRAIN_CHECK=false
table_first_set := FLIGHTS=1 QUEUE_DEPTH=3 QUIET_STARTS=false DRAIN_CHECK=false
victim_counts_set := SIDES=1 COUNTS=true DISABLE=true PROMPT_TAKE=false LONG_HOLD=false
cross_channel_present_set := NEW_RULES=false WRITE_DEPTH=2 QUEUE_DEPTH=3
table_first_off_set := $(table_first_set) $(FREE_SCHEDULER)
join_cap_off_set := $(victim_counts_set) JOIN_CAP=false
flight_count_off_set := $(victim_counts_set) FLIGHT_COUNT=false
owed_clear_off_set := $(victim_counts_set) OWED_CLEAR=false

MODEL_BINARIES := $(addprefix $(MODEL_BUILD)/,$(MODEL_RUNS) $(MODEL_FAILS))

.PHONY: model
model: $(MODEL_BINARIES)
	@failed=""; \
	for run in $(MODEL_RUNS); do \
	  start=$$(date +%s); \
	  $(abspath $(MODEL_BUILD))/$$run > $(MODEL_BUILD)/$$run.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$$run.log); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$run.log; then \
	    echo "model $$run: pass, $$states states, $$seconds s"; \
	  else \
	    echo "model $$run: FAIL (exit $$status) after $$states states, trace in $(MODEL_BUILD)/$$run.log"; \
	    sed -n '/error trace for the error/{n;n;p;q;}' $(MODEL_BUILD)/$$run.log; \
	    failed="$$failed $$run"; \
	  fi; \
	done; \
	$(foreach run,$(MODEL_FAILS),start=$$(date +%s); \
	$(abspath $(MODEL_BUILD))/$(run) > $(MODEL_BUILD)/$(run).log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$(run).log); \
	if [ $$status -ne 0 ] && grep -qF '$($(run)_expect)' $(MODEL_BUILD)/$(run).log; then \
	  echo "model $(run): fails as it must, $$states states, $$seconds s"; \
	else \
	  echo "model $(run): FAIL, exit $$status without the expected violation, log in $(MODEL_BUILD)/$(run).log"; \
	  failed="$$failed $(run)"; \
	fi; \
	) \
	if [ -n "$$failed" ]; then echo "model checking failed:$$failed"; exit 1; fi

$(MODEL_BUILD):
	mkdir -p $@

# the pipeline is checked with the RCC written in cycle 4 and in cycle 6
$(MODEL_BUILD)/table_pipeline_w4.m: $(MODEL_DIR)/table_pipeline.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/table_pipeline_w6.m: $(MODEL_DIR)/table_pipeline.m | $(MODEL_BUILD)
	sed -e 's/^  WRITE_STAGE: 4;$$/  WRITE_STAGE: 6;/' \
	    -e 's/^  FORWARD_DEPTH: 1;$$/  FORWARD_DEPTH: 2;/' \
	    -e 's/^  RETIRE_STAGE: 5;$$/  RETIRE_STAGE: 7;/' $< > $@.tmp
	test $$(grep -c -E '^  (WRITE_STAGE: 6|FORWARD_DEPTH: 2|RETIRE_STAGE: 7);$$' $@.tmp) -eq 3
	mv $@.tmp $@

$(MODEL_BUILD)/miss_protocol.m: $(MODEL_DIR)/miss_protocol.m | $(MODEL_BUILD)
	cp $< $@

$(CROSS_MODELS:%=$(MODEL_BUILD)/%.m): $(MODEL_BUILD)/%.m: $(MODEL_DIR)/cross_channel.m | $(MODEL_BUILD)
	cp $< $@.tmp
	for pair in $($*_set); do \
	  name=$${pair%%=*}; value=$${pair#*=}; \
	  grep -q "^  $$name: .*;$$" $@.tmp || { echo "$$name not found in $<"; exit 1; }; \
	  sed -i "s/^  $$name: .*;$$/  $$name: $$value;/" $@.tmp; \
	done
	mv $@.tmp $@

# liveness replaces the deadlock check, the drained end state has no successor
$(MODEL_BUILD)/miss_protocol.c: $(MODEL_BUILD)/miss_protocol.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	rumur $(MODEL_RUMUR_FLAGS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/table_pipeline_w4.c $(MODEL_BUILD)/table_pipeline_w6.c \
$(CROSS_MODELS:%=$(MODEL_BUILD)/%.c): %.c: %.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	rumur $(MODEL_RUMUR_FLAGS) --deadlock-detection stuck --output $@ $<

$(MODEL_BINARIES): %: %.c
	cc -O2 -mcx16 -o $@ $< -lpthread

.DEFAULT_GOAL := $(model_default_goal)
