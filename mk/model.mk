model_default_goal := $(.DEFAULT_GOAL)

MODEL_DIR := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_RUMUR_FLAGS := --quiet --colour off --pack-state off --threads $(MODEL_THREADS)
MODEL_RUNS := miss_protocol table_pipeline_w4 table_pipeline_w6 cross_channel victim_counts
# the rules as built must fail on progress
MODEL_PRESENT_FAILURE := liveness property "every read returns and every victim is activated once quiet" violated
MODEL_BINARIES := $(addprefix $(MODEL_BUILD)/,$(MODEL_RUNS) cross_channel_present)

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
	start=$$(date +%s); \
	$(abspath $(MODEL_BUILD))/cross_channel_present > $(MODEL_BUILD)/cross_channel_present.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ] && grep -qF '$(MODEL_PRESENT_FAILURE)' $(MODEL_BUILD)/cross_channel_present.log; then \
	  echo "model cross_channel_present: fails as it must, $$seconds s, trace in $(MODEL_BUILD)/cross_channel_present.log"; \
	else \
	  echo "model cross_channel_present: FAIL, exit $$status without the expected violation, log in $(MODEL_BUILD)/cross_channel_present.log"; \
	  failed="$$failed cross_channel_present"; \
	fi; \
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

# two trackers under the new rules, the same under the rules as built, and one tracker with counts
$(MODEL_BUILD)/cross_channel.m: $(MODEL_DIR)/cross_channel.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/cross_channel_present.m: $(MODEL_DIR)/cross_channel.m | $(MODEL_BUILD)
	sed -e 's/^  NEW_RULES: true;$$/  NEW_RULES: false;/' \
	    -e 's/^  WRITE_DEPTH: 1;$$/  WRITE_DEPTH: 2;/' $< > $@.tmp
	test $$(grep -c -E '^  (NEW_RULES: false|WRITE_DEPTH: 2);$$' $@.tmp) -eq 2
	mv $@.tmp $@

$(MODEL_BUILD)/victim_counts.m: $(MODEL_DIR)/cross_channel.m | $(MODEL_BUILD)
	sed -e 's/^  SIDES: 2;$$/  SIDES: 1;/' \
	    -e 's/^  COUNTS: false;$$/  COUNTS: true;/' $< > $@.tmp
	test $$(grep -c -E '^  (SIDES: 1|COUNTS: true);$$' $@.tmp) -eq 2
	mv $@.tmp $@

# liveness replaces the deadlock check, the drained end state has no successor
$(MODEL_BUILD)/miss_protocol.c: $(MODEL_BUILD)/miss_protocol.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	rumur $(MODEL_RUMUR_FLAGS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/table_pipeline_w4.c $(MODEL_BUILD)/table_pipeline_w6.c \
$(MODEL_BUILD)/cross_channel.c $(MODEL_BUILD)/cross_channel_present.c $(MODEL_BUILD)/victim_counts.c: %.c: %.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	rumur $(MODEL_RUMUR_FLAGS) --deadlock-detection stuck --output $@ $<

$(MODEL_BINARIES): %: %.c
	cc -O2 -mcx16 -o $@ $< -lpthread

.DEFAULT_GOAL := $(model_default_goal)
