# ============================================================================
# model.mk
# Model checking of the protocol and bank pipeline
# ============================================================================

MODEL_DIR     := build/model
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODELS        := message_protocol bank_pipeline bank_pipeline_progress

# Fault switches, their model and the error each must produce
FAULTS := COMPLETION_HOLD RECEIVER_WAITS SEND_AFTER_RESULT SAME_SET_ORDER \
          RESERVE_DEFERRED PENDING_WRITE_ACCESSED

model.COMPLETION_HOLD         := message_protocol
model.RECEIVER_WAITS          := message_protocol
model.SEND_AFTER_RESULT       := message_protocol
model.SAME_SET_ORDER          := bank_pipeline
model.RESERVE_DEFERRED        := bank_pipeline
model.PENDING_WRITE_ACCESSED  := bank_pipeline

expect.COMPLETION_HOLD        := invariant "inclusion" failed
expect.RECEIVER_WAITS         := invariant "inclusion" failed
expect.SEND_AFTER_RESULT      := invariant "inclusion" failed
expect.SAME_SET_ORDER         := result out of acceptance order within a set
expect.RESERVE_DEFERRED       := deferred-write store overflow
expect.PENDING_WRITE_ACCESSED := invariant "deferred write keeps its group awake or waking" failed

.PHONY: model model-faults

model: $(MODELS:%=$(MODEL_DIR)/%.log)

model-faults: $(FAULTS:%=$(MODEL_DIR)/fault_%.log)

$(MODEL_DIR):
	mkdir -p $@

# ============================================================================
# Design configuration
# ============================================================================

# The progress check of the bank pipeline runs with one back-invalidation
# entry to stay within the time limit.
$(MODEL_DIR)/bank_pipeline_progress.m: formal/bank_pipeline.m | $(MODEL_DIR)
	sed -e 's/^\(  CHECK_PROGRESS *: *\)false;/\1true;/' \
	    -e 's/^\(  INVALIDATE_DEPTH *: *\)2;/\11;/' $< > $@
	grep -q '^  CHECK_PROGRESS *: *true;' $@

$(MODEL_DIR)/%.log: formal/%.m | $(MODEL_DIR)
	$(call check_model,$*,$<)

$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.m
	$(call check_model,$*,$<)

define check_model
	rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$1.c $2
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$1 $(MODEL_DIR)/$1.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$1 > $(MODEL_DIR)/$1.run 2>&1; \
	  status=$$?; grep -E 'error|failed|states,' $(MODEL_DIR)/$1.run; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$1.run; then \
	    echo "$1: model check failed (status $$status, see $(MODEL_DIR)/$1.run)"; exit 1; fi
	mv $(MODEL_DIR)/$1.run $(MODEL_DIR)/$1.log
endef

# ============================================================================
# Fault switches
# ============================================================================

# The run must end in the expected error, because a time-out or a different
# error would not show the fault.
$(MODEL_DIR)/fault_%.log: formal/message_protocol.m formal/bank_pipeline.m | $(MODEL_DIR)
	sed 's/^\(  $* *: *\)true;/\1false;/' formal/$(model.$*).m > $(MODEL_DIR)/fault_$*.m
	grep -q '^  $* *: *false;' $(MODEL_DIR)/fault_$*.m
	rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_DIR)/fault_$*.c $(MODEL_DIR)/fault_$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/fault_$* $(MODEL_DIR)/fault_$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/fault_$* > $@.run 2>&1; \
	  status=$$?; grep -E '^(Startstate|Rule)|error\(s\)|states,' $@.run; \
	  if [ $$status -eq 0 ] || ! grep -qF '$(expect.$*)' $@.run; then \
	    echo "$*: expected error not found (status $$status, see $@.run)"; exit 1; fi
	mv $@.run $@
