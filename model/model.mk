# ============================================================================
# model.mk  Murphi model checks of the write buffer
# ============================================================================

MODEL_DIR     := $(BUILD_DIR)/model
MODEL_NAMES   := buffer_messages buffer_pipeline
MODEL_CC      := cc -O2 -mcx16 -pthread
MODEL_TIMEOUT := 300

# The message model has no clock, so a state without any enabled rule is a
# hang. The pipeline clock is always enabled, so there a hang is a cycle that
# changes nothing.
DEADLOCK_buffer_messages := stuck
DEADLOCK_buffer_pipeline := stuttering

.PHONY: model model-variants
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin

model: $(foreach name,$(MODEL_NAMES),$(MODEL_DIR)/$(name).pass)

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $<

$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 \
	    || { sed -n '/error trace/,$$p' $(MODEL_DIR)/$*.log | head -n 60; \
	         tail -n 8 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$*.log
	grep -A 2 "State Space Explored" $(MODEL_DIR)/$*.log | tail -n 1 | tee $@

# ----------------------------------------------------------------------------
# Weakened variants
# ----------------------------------------------------------------------------
# Each entry is model:switch:expected error. The variant is the model with that
# switch set false, and it must fail with the expected error.
MODEL_VARIANTS ?= \
    buffer_messages:W_STAGING:deadlock \
    buffer_messages:DRAIN_CLOSES:write_beats_reached_an_entry \
    buffer_messages:YOUNGEST_MATCH:older_than_a_write_acknowledged \
    buffer_messages:OLDEST_DRAIN:out_of_age_order \
    buffer_messages:FORWARD_HOLD:entry_reused_while_a_forward \
    buffer_messages:OLDER_FORWARDS:new_data_and_then_old_data \
    buffer_messages:READ_WRITE_ORDER:new_data_and_then_old_data \
    buffer_messages:FORWARD_ORDER:new_data_and_then_old_data \
    buffer_pipeline:DRAIN_CLOSES:drain_read_reached_an_entry \
    buffer_pipeline:YOUNGEST_MATCH:older_than_a_write_acknowledged \
    buffer_pipeline:OLDER_FORWARDS:new_data_and_then_old_data \
    buffer_pipeline:SAME_ID_LINK:returned_out_of_AR_order \
    buffer_pipeline:ROW_COLLISION:never_written_to_its_burst \
    buffer_pipeline:WAKE_BYPASS:no_progress_with_the_back_end_ready \
    buffer_pipeline:READ_WRITE_ORDER:new_data_and_then_old_data \
    buffer_pipeline:FIRST_WRITE_ENDS_FILL:older_than_a_write_acknowledged

model-variants:
	mkdir -p $(MODEL_DIR)/variants
	for variant in $(MODEL_VARIANTS); do \
	    IFS=: read -r name switch expected <<< "$$variant"; \
	    base=$(MODEL_DIR)/variants/$${name}_no_$$switch; \
	    sed -E "s/^(  $$switch +: )true;/\1false;/" model/$$name.m > $$base.m; \
	    if cmp -s model/$$name.m $$base.m; then \
	        echo "FAIL $$name $$switch: no such switch"; exit 1; \
	    fi; \
	    deadlock=$(DEADLOCK_buffer_pipeline); \
	    if [ $$name = buffer_messages ]; then deadlock=$(DEADLOCK_buffer_messages); fi; \
	    rumur --threads $(THREADS) --deadlock-detection $$deadlock \
	        --output $$base.c $$base.m > /dev/null; \
	    $(MODEL_CC) -o $$base.bin $$base.c; \
	    if timeout $(MODEL_TIMEOUT) $$base.bin > $$base.log 2>&1; then \
	        echo "FAIL $$name $$switch: no error found"; exit 1; \
	    fi; \
	    if ! grep -q "$${expected//_/ }" $$base.log; then \
	        echo "FAIL $$name $$switch: expected '$${expected//_/ }'"; exit 1; \
	    fi; \
	    echo "fails as expected: $$name without $$switch"; \
	done
