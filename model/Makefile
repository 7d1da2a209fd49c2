# Murphi models

MODELS := message pipeline
BUILD ?= ../build/model
THREADS := 2
LIMIT := 300
RUMUR_FLAGS := --threads $(THREADS) --pack-state off
CFLAGS := -O2 -mcx16
MAKEFLAGS += --no-builtin-rules

# The pipeline's clock rule is always enabled, so its deadlocks show as liveness failures
DEADLOCK_message := stuck
DEADLOCK_pipeline := off

.PHONY: run broken clean FORCE
.SECONDARY:
.DELETE_ON_ERROR:

run: $(MODELS:%=$(BUILD)/%.log)

BROKEN := message-broken message-flush pipeline-abort pipeline-transit pipeline-heads pipeline-held pipeline-hold-other

broken: $(BROKEN:%=$(BUILD)/%.log)

# Generate and compile one verifier
$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	rumur $(RUMUR_FLAGS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	gcc $(CFLAGS) -o $@ $< -lpthread

# Run one verifier and fail on an error or on the time limit
$(BUILD)/message.log $(BUILD)/pipeline.log: $(BUILD)/%.log: $(BUILD)/% FORCE
	@echo "checking $* (limit $(LIMIT) s)"
	timeout $(LIMIT) $< > $@ 2>&1 || true
	@grep -E "error|failed|states, " $@ | grep -v "^ *thread" | tail -5
	@grep -q "No error found" $@

# Break one rule in a copy of a model and name the check that must catch it
$(BUILD)/message-broken.m: message.m
	@mkdir -p $(BUILD)
	sed 's/while engine\[c\].head < a.psn do/while engine[c].head <= a.psn do/' $< > $@
	! cmp -s $< $@
EXPECT_message-broken := descriptor acknowledged but never delivered
DEADLOCK_message-broken := $(DEADLOCK_message)

# Let a flush end in the idle state instead of the error state
$(BUILD)/message-flush.m: message.m
	@mkdir -p $(BUILD)
	sed 's/  if engine\[c\].count = 0 \& engine\[c\].phase != FAILED then/  if engine[c].count = 0 then/' $< > $@
	! cmp -s $< $@
EXPECT_message-flush := context left the error state while its receiver waits for a flushed PSN
DEADLOCK_message-flush := $(DEADLOCK_message)

# Abort only a NACK that names rpl_active_ctx when ackdisp registers it
$(BUILD)/pipeline-abort.m: pipeline.m
	@mkdir -p $(BUILD)
	sed 's/      ackdisp2.abort := ackdisp.code != ACK;/      ackdisp2.abort := ackdisp.code != ACK \& active_out \& active_ctx_out = ackdisp.ctx;/' $< > $@
	! cmp -s $< $@
EXPECT_pipeline-abort := entered the queue after 6 cycles
DEADLOCK_pipeline-abort := $(DEADLOCK_pipeline)

# End the NACK's transit when it enters the slice's ack_ register
$(BUILD)/pipeline-transit.m: pipeline.m
	@mkdir -p $(BUILD)
	sed 's/^         nack_pending(c);$$/         false;/' $< > $@
	! cmp -s $< $@
EXPECT_pipeline-transit := descriptor overtaken by a younger one
DEADLOCK_pipeline-transit := $(DEADLOCK_pipeline)

# Decide a clear without waiting for the heads of its context in the top
$(BUILD)/pipeline-heads.m: pipeline.m
	@mkdir -p $(BUILD)
	sed 's/^  heads_left := clear_state = CLEAR_WAIT \& heads_in_top(clear_ctx);$$/  heads_left := false;/' $< > $@
	! cmp -s $< $@
EXPECT_pipeline-heads := descriptor overtaken by a younger one
DEADLOCK_pipeline-heads := $(DEADLOCK_pipeline)

# Ignore held-back records on their way to the slice when deciding a clear
$(BUILD)/pipeline-held.m: pipeline.m
	@mkdir -p $(BUILD)
	sed 's/^  return nack_in_top(c) | held(record_port, c) | held(record_in, c) |$$/  return nack_in_top(c) |/' $< > $@
	! cmp -s $< $@
EXPECT_pipeline-held := descriptor overtaken by a younger one
DEADLOCK_pipeline-held := $(DEADLOCK_pipeline)

# Keep holding a candidate while a descriptor of another context waits behind it
$(BUILD)/pipeline-hold-other.m: pipeline.m
	@mkdir -p $(BUILD)
	sed 's/^              !(ingress.valid \& ingress.ctx != candidate.ctx);$$/              true;/' $< > $@
	! cmp -s $< $@
EXPECT_pipeline-hold-other := new descriptor waits past the 9-cycle bound
DEADLOCK_pipeline-hold-other := $(DEADLOCK_pipeline)

$(BROKEN:%=$(BUILD)/%.c): $(BUILD)/%.c: $(BUILD)/%.m
	rumur $(RUMUR_FLAGS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

# Expect the checker to stop on the named check in a broken copy
$(BROKEN:%=$(BUILD)/%.log): $(BUILD)/%.log: $(BUILD)/% FORCE
	@echo "checking $* with a broken rule (limit $(LIMIT) s)"
	timeout $(LIMIT) $< > $@ 2>&1 || true
	@grep -E "failed|error" $@ | grep -v "^ *thread" | head -3
	@! grep -q "No error found" $@
	@grep -q "$(EXPECT_$*)" $@

clean:
	rm -rf $(BUILD)
