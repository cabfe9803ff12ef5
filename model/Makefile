BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
CFLAGS_MODEL = -O2 -mcx16
TIME_LIMIT = 300

PROTOCOL_RUNS = protocol protocol-timeouts
PIPELINE_RUNS = pipeline pipeline-spent
FAULT_RUNS = protocol-fault1 protocol-fault2 pipeline-fault1 pipeline-fault2 pipeline-fault3 \
	pipeline-spent-fault4 pipeline-spent-fault5 pipeline-spent-fault6

.PHONY: model model-liveness model-faults reference clean
.SECONDARY:

model: reference $(addprefix $(BUILD)/,$(addsuffix .pass,$(PROTOCOL_RUNS) $(PIPELINE_RUNS)))

model-liveness: $(BUILD)/protocol-liveness.pass

model-faults: $(addprefix $(BUILD)/,$(addsuffix .caught,$(FAULT_RUNS)))

reference:
	python3 -m unittest -q test_model

# variants differ only in the constants at the head of a model
$(BUILD)/protocol.m: mhx_protocol.m
	mkdir -p $(BUILD)
	cp $< $@
$(BUILD)/protocol-timeouts.m: mhx_protocol.m
	mkdir -p $(BUILD)
	sed -e 's/^  TIMEOUTS: false;/  TIMEOUTS: true;/' -e 's/^  STALE_DATA: true;/  STALE_DATA: false;/' $< > $@
$(BUILD)/protocol-liveness.m: mhx_protocol.m
	mkdir -p $(BUILD)
	sed -e 's/^  DRAIN_CHECK: false;/  DRAIN_CHECK: true;/' -e 's/^  STALE_DATA: true;/  STALE_DATA: false;/' $< > $@
$(BUILD)/protocol-fault%.m: mhx_protocol.m
	mkdir -p $(BUILD)
	sed -e 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@
$(BUILD)/pipeline.m: mhx_pipeline.m
	mkdir -p $(BUILD)
	cp $< $@
$(BUILD)/pipeline-fault%.m: mhx_pipeline.m
	mkdir -p $(BUILD)
	sed -e 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@
$(BUILD)/pipeline-spent.m: mhx_pipeline.m
	mkdir -p $(BUILD)
	sed -e 's/^  SPENT: false;/  SPENT: true;/' $< > $@
$(BUILD)/pipeline-spent-fault%.m: mhx_pipeline.m
	mkdir -p $(BUILD)
	sed -e 's/^  FAULT: 0;/  FAULT: $*;/' -e 's/^  SPENT: false;/  SPENT: true;/' $< > $@

# the pipeline clock always runs, so a cycle that changes nothing counts as a deadlock there
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --deadlock-detection $(if $(findstring pipeline,$*),stuttering,stuck) --counterexample-trace full --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS_MODEL) -o $@ $< -lpthread

# a run that times out or crashes is a failure
$(BUILD)/%.pass: $(BUILD)/%.verifier
	/usr/bin/time -f '%e s elapsed' -o $(BUILD)/$*.time timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -q 'No error found' $(BUILD)/$*.log
	grep -E 'states, .* rules fired' $(BUILD)/$*.log | tail -1 | tee $@
	cat $(BUILD)/$*.time

# a fault run passes only when the verifier stops on an error
$(BUILD)/%.caught: $(BUILD)/%.verifier
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; test $$? -ne 124
	grep -E '^(Status|\s+(Assertion|Invariant|Liveness|Deadlock|.*failed))' $(BUILD)/$*.log | head -3
	grep -q -E 'failed|deadlock' $(BUILD)/$*.log
	grep -E 'failed|deadlock' $(BUILD)/$*.log | head -1 > $@

clean:
	rm -rf $(BUILD)
