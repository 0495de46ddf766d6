MODEL_DIR := $(BUILD)/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300

.PHONY: cases model-test

# model runs: source, constants changed from the file, and for a broken
# variant the error it must stop with

model_source_messages := pce_messages
model_constants_messages :=
model_expect_messages :=

model_source_messages_drain_issued := pce_messages
model_constants_messages_drain_issued := DRAIN=1
model_expect_messages_drain_issued := bank and bucket selected under two mappings

model_source_messages_drain_lanes := pce_messages
model_constants_messages_drain_lanes := DRAIN=2
model_expect_messages_drain_lanes := no rule under an old mapping is cached

model_source_pipeline_lookups := pce_pipeline
model_constants_pipeline_lookups := COMMITS=0 POSITION_WRITES=0
model_expect_pipeline_lookups :=

model_source_pipeline_writes := pce_pipeline
model_constants_pipeline_writes := POSITION_WRITES=0 PORT_STALLS=0
model_expect_pipeline_writes :=

model_source_pipeline_positions := pce_pipeline
model_constants_pipeline_positions := COMMITS=0
model_expect_pipeline_positions :=

model_source_pipeline_drain_issued := pce_pipeline
model_constants_pipeline_drain_issued := COMMITS=0 DRAIN=1
model_expect_pipeline_drain_issued := no rule under an old mapping is cached

model_source_pipeline_drain_lookups := pce_pipeline
model_constants_pipeline_drain_lookups := COMMITS=0 DRAIN=3
model_expect_pipeline_drain_lookups := no rule under an old mapping is cached

model_source_pipeline_drain_mixed := pce_pipeline
model_constants_pipeline_drain_mixed := COMMITS=0 DRAIN=0 CACHE_RETURNS=0 SLOTS=3 QUEUE_DEPTH=3 BUFFER_DEPTH=1
model_expect_pipeline_drain_mixed := bank and bucket selected under two mappings

model_source_pipeline_drain_lanes := pce_pipeline
model_constants_pipeline_drain_lanes := COMMITS=0 DRAIN=6
model_expect_pipeline_drain_lanes := no rule under an old mapping is cached

model_source_pipeline_stop_holds := pce_pipeline
model_constants_pipeline_stop_holds := COMMITS=0 STOP_HOLDS_REQUESTS=1
model_expect_pipeline_stop_holds := deadlock

model_source_pipeline_lane0_free := pce_pipeline
model_constants_pipeline_lane0_free := POSITION_WRITES=0 LANE0_WAIT=0 WRITE_DRAIN=0
model_expect_pipeline_lane0_free := lane 0 given a rule older than its own write

model_source_pipeline_write_free := pce_pipeline
model_constants_pipeline_write_free := POSITION_WRITES=0 WRITE_DRAIN=0
model_expect_pipeline_write_free := lane given a rule older than one given to its earlier keys

model_source_pipeline_write_no_clear := pce_pipeline
model_constants_pipeline_write_no_clear := POSITION_WRITES=0 WRITE_DRAIN=1
model_expect_pipeline_write_no_clear := lane given a rule older than one given to its earlier keys

model_source_pipeline_no_invalidate := pce_pipeline
model_constants_pipeline_no_invalidate := POSITION_WRITES=0 WRITE_DRAIN=1 ANSWER_INVALIDATES=0
model_expect_pipeline_no_invalidate := no rule read before an answered write is cached

model_source_pipeline_wait_bound := pce_pipeline
model_constants_pipeline_wait_bound := COMMITS=0 POSITION_WRITES=0 WAIT_GRANTS=1
model_expect_pipeline_wait_bound := request waits for more grants than the interface allows

# the pipeline model as written, and its rule write with result-port stalls,
# past the time limit of make model, run by name:
# make build/model/pipeline_whole.result MODEL_SECONDS=2400
model_source_pipeline_whole := pce_pipeline
model_constants_pipeline_whole :=
model_expect_pipeline_whole :=

model_source_pipeline_writes_stalls := pce_pipeline
model_constants_pipeline_writes_stalls := POSITION_WRITES=0
model_expect_pipeline_writes_stalls :=

MODEL_RUNS := messages pipeline_lookups pipeline_writes pipeline_positions \
  messages_drain_issued messages_drain_lanes pipeline_drain_issued \
  pipeline_drain_lookups pipeline_drain_mixed pipeline_drain_lanes pipeline_stop_holds \
  pipeline_lane0_free pipeline_write_free pipeline_write_no_clear \
  pipeline_no_invalidate pipeline_wait_bound

model: $(MODEL_RUNS:%=$(MODEL_DIR)/%.result)
	@cat $^

# a constant that the model does not declare stops the run
$(MODEL_DIR)/%.m: model/pce_messages.m model/pce_pipeline.m model/rules.mk
	@mkdir -p $(@D)
	@test -n "$(model_source_$*)" || { echo "$*: no such model run"; exit 1; }
	@cp model/$(model_source_$*).m $@.new
	@for setting in $(model_constants_$*); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $@.new || { echo "$*: no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $@.new; \
	done
	@mv $@.new $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a run that times out, or ends in another way than expected, fails
$(MODEL_DIR)/%.result: $(MODEL_DIR)/%.bin
	@rm -f $@
	@echo "model $*"
	@status=0; \
	timeout $(MODEL_SECONDS) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	figures=$$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' $(MODEL_DIR)/$*.log | tr -s ' \t' ' '); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, ran past $(MODEL_SECONDS) s"; exit 1; \
	fi; \
	if [ -z "$(model_expect_$*)" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	    echo "$*: FAIL, see $(MODEL_DIR)/$*.log"; exit 1; \
	  fi; \
	  verdict="no error"; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qF "$(model_expect_$*)" $(MODEL_DIR)/$*.log; then \
	    echo "$*: FAIL, expected to stop with: $(model_expect_$*)"; exit 1; \
	  fi; \
	  verdict="stops as expected: $(model_expect_$*)"; \
	fi; \
	test -n "$$figures" || { echo "$*: FAIL, no figures in the log"; exit 1; }; \
	echo "$*:$$figures $$verdict" > $@

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin
