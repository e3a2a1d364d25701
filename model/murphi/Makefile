# Protocol models

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(abspath $(MODEL_DIR)/../../build/model)
RUN := $(MODEL_DIR)/run_model.sh

export RUMUR CC THREADS TIME_LIMIT BUILD

.PHONY: model model-faults tools clean

# Check every configuration
model: tools
	@$(RUN) pass messages $(MODEL_DIR)/messages.m
	@$(RUN) pass messages_three_slots $(MODEL_DIR)/messages.m \
	  's/^  SLOTS: 2;/  SLOTS: 3;/' 's/^  MAX_PACKETS: 2;/  MAX_PACKETS: 1;/' \
	  's/^  PROVE_LIVENESS: 0;/  PROVE_LIVENESS: 1;/'
	@$(RUN) pass messages_wait_second_forward $(MODEL_DIR)/messages.m \
	  's/^  STALE_REREAD_IS_ERROR: 0;/  STALE_REREAD_IS_ERROR: 1;/' \
	  's/^  WAIT_FOR_SECOND_FORWARD: 0;/  WAIT_FOR_SECOND_FORWARD: 1;/'
	@$(RUN) pass slice_pipeline $(MODEL_DIR)/slice_pipeline.m
	@$(RUN) pass slice_pipeline_two_entries $(MODEL_DIR)/slice_pipeline.m \
	  's/^  LOOKUP_ENTRIES: 1;/  LOOKUP_ENTRIES: 2;/'
	@$(RUN) pass slice_pipeline_window $(MODEL_DIR)/slice_pipeline.m \
	  's/^  SLOTS: 3;/  SLOTS: 2;/' 's/^  WINDOW_UPDATE: 0;/  WINDOW_UPDATE: 1;/'
	@$(RUN) pass slice_pipeline_liveness $(MODEL_DIR)/slice_pipeline.m \
	  's/^  SLOTS: 3;/  SLOTS: 2;/' 's/^  PROVE_LIVENESS: 0;/  PROVE_LIVENESS: 1;/'
	@echo "model: all configurations passed"

# Check that each seeded fault is found and each race state is reached
model-faults: tools
	@$(RUN) 'fail:waiting message is ahead of the head' messages_no_head_bypass $(MODEL_DIR)/messages.m \
	  's/^  HEAD_BYPASS: 1;/  HEAD_BYPASS: 0;/'
	@$(RUN) 'fail:stale second forward hits a closed slot' messages_stale_reread $(MODEL_DIR)/messages.m \
	  's/^  STALE_REREAD_IS_ERROR: 0;/  STALE_REREAD_IS_ERROR: 1;/'
	@$(RUN) 'fail:stale second forward hits a reopened slot' messages_stale_reread_reopened \
	  $(MODEL_DIR)/messages.m 's/^  STALE_REREAD_IS_ERROR: 0;/  STALE_REREAD_IS_ERROR: 1;/' \
	  's/assert STALE_REREAD_IS_ERROR = 0 "stale second forward hits a closed slot";/assert true;/'
	@$(RUN) 'fail:unreachable' messages_reach_second_forward $(MODEL_DIR)/messages.m \
	  's/^        slot_record\[s\].acknowledged := true;/        assert !f.reread "unreachable";\n&/'
	@$(RUN) 'fail:fragment lost' slice_pipeline_late_write $(MODEL_DIR)/slice_pipeline.m \
	  's/^  LATE_EVICTION_WRITE: 0;/  LATE_EVICTION_WRITE: 1;/'
	@$(RUN) 'fail:done bit already set' slice_pipeline_stale_window $(MODEL_DIR)/slice_pipeline.m \
	  's/^  SLOTS: 3;/  SLOTS: 2;/' 's/^  WINDOW_UPDATE: 0;/  WINDOW_UPDATE: 1;/' \
	  's/^  CLEAN_STALE_BITS: 1;/  CLEAN_STALE_BITS: 0;/'
	@$(RUN) 'fail:unreachable' slice_pipeline_reach_full_lookup $(MODEL_DIR)/slice_pipeline.m \
	  '$$a invariant "unreachable" !(refill.valid & lookup_full() & exists s: slot_t do slot_record[s].open & slot_record[s].waiting end);'
	@$(RUN) 'fail:unreachable' slice_pipeline_reach_two_entries $(MODEL_DIR)/slice_pipeline.m \
	  's/^  LOOKUP_ENTRIES: 1;/  LOOKUP_ENTRIES: 2;/' '$$a invariant "unreachable" !(refill.valid & lookup_full());'
	@echo "model-faults: every seeded fault was found"

tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || \
	  { echo "model: $(RUMUR) not found (Debian package rumur)" >&2; exit 1; }
	@command -v $(CC) >/dev/null 2>&1 || \
	  { echo "model: $(CC) not found" >&2; exit 1; }

clean:
	rm -rf $(BUILD)
