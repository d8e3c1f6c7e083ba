# ==============================================================================
# model.mk - protocol model checks with rumur
# ==============================================================================

MODEL_DIR     := $(BUILD)/model
MODEL_THREADS ?= 8
MODEL_LIMIT   ?= 300
MODEL_DEFINES ?=

MODEL_CPP   := gcc -E -P -x c -undef -nostdinc
MODEL_CC    := gcc -std=c11 -O2 -mcx16
RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --colour off

# A deadlock is a state with no enabled rule in the message model, and a
# state that every rule leaves unchanged in the cycle model.
MODEL_DEADLOCK_message  := stuck
MODEL_DEADLOCK_pipeline := stuttering

# ------------------------------------------------------------------------------
# Counterexamples: each switch turns off one rule and must make its model fail
# ------------------------------------------------------------------------------

MODEL_COUNTEREXAMPLES := \
    message:WITHOUT_UPDATE_ORDER \
    message:WITHOUT_OWN_RETRY \
    message:WITHOUT_OWN_UPGRADE_RETRY \
    message:WITHOUT_OWN_CASTOUT_RETRY \
    message:WITHOUT_OWN_EXEMPT \
    message:WITHOUT_DATA_FIRST \
    message:WITHOUT_REFRESH_WAIT \
    message:WITHOUT_REFRESH_KEEPS_ENTRY \
    message:WITHOUT_REFRESH_AFTER_EVICT \
    pipeline:WITHOUT_OWN_RETRY \
    pipeline:WITHOUT_OWN_EXEMPT \
    pipeline:WITHOUT_SNOOP_COMPARE \
    pipeline:WITHOUT_LINE_RESERVATION \
    pipeline:WITHOUT_RESERVED_RETRY \
    pipeline:WITHOUT_RESERVATION \
    pipeline:WITHOUT_REFRESH_WAIT \
    pipeline:WITHOUT_REFRESH_WRITTEN \
    pipeline:WITHOUT_REFRESH_KEPT \
    pipeline:WITHOUT_CAPACITY \
    pipeline:WITHOUT_PLACE_HELD

.PHONY: model model-counterexamples model-tool

# ------------------------------------------------------------------------------
# Tool
# ------------------------------------------------------------------------------

model-tool:
	@command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p $(MODEL_DIR)

# ------------------------------------------------------------------------------
# Build and run one model: $(call model_run,MODEL,NAME,DEFINES)
# Leaves the verifier's exit status in the shell variable status.
# ------------------------------------------------------------------------------

define model_run
$(MODEL_CPP) $(3) model/$(1).m > $(MODEL_DIR)/$(2).m && \
rumur $(RUMUR_FLAGS) --deadlock-detection $(MODEL_DEADLOCK_$(1)) \
    --output $(MODEL_DIR)/$(2).c $(MODEL_DIR)/$(2).m > $(MODEL_DIR)/$(2).gen 2>&1 && \
$(MODEL_CC) -o $(MODEL_DIR)/$(2) $(MODEL_DIR)/$(2).c -lpthread && \
start=$$(date +%s) && \
{ timeout $(MODEL_LIMIT) $(MODEL_DIR)/$(2) > $(MODEL_DIR)/$(2).log 2>&1; status=$$?; } && \
seconds=$$(( $$(date +%s) - start ))
endef

# ------------------------------------------------------------------------------
# Fixed models: both must pass within the limit
# ------------------------------------------------------------------------------

model: model-tool
	@failed=0; \
	for name in message pipeline; do \
	    status=2; seconds=0; \
	    case $$name in \
	        message)  $(call model_run,message,message,$(MODEL_DEFINES)) ;; \
	        pipeline) $(call model_run,pipeline,pipeline,$(MODEL_DEFINES)) ;; \
	    esac; \
	    states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_DIR)/$$name.log 2>/dev/null); \
	    if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	        printf 'model %-9s PASS  %4d s  %s\n' $$name $$seconds "$$states"; \
	    elif [ $$status -eq 124 ]; then \
	        printf 'model %-9s FAIL  past %d s\n' $$name $(MODEL_LIMIT); failed=1; \
	    else \
	        printf 'model %-9s FAIL  status %d, see %s\n' $$name $$status $(MODEL_DIR)/$$name.log; \
	        grep -m1 -A2 'error trace for the error' $(MODEL_DIR)/$$name.log | tail -1; \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Variants: each must fail with a counterexample within the limit
# ------------------------------------------------------------------------------

model-counterexamples: model-tool
	@failed=0; \
	for item in $(MODEL_COUNTEREXAMPLES); do \
	    model=$${item%%:*}; switch=$${item#*:}; name=$$model-$$switch; \
	    status=2; seconds=0; \
	    case $$model in \
	        message)  $(call model_run,message,$$name,-D$$switch) ;; \
	        pipeline) $(call model_run,pipeline,$$name,-D$$switch) ;; \
	    esac; \
	    log=$(MODEL_DIR)/$$name.log; \
	    if [ $$status -eq 1 ] && grep -q 'error trace for the error' $$log; then \
	        steps=$$(( $$(grep -c 'fired\.$$' $$log) - 1 )); \
	        reason=$$(grep -m1 -A2 'error trace for the error' $$log | tail -1 | sed 's/^[[:space:]]*//; s/^.*: //'); \
	        printf '%-8s %-28s FAIL as expected  %3d steps  %s\n' $$model $$switch $$steps "$$reason"; \
	    else \
	        printf '%-8s %-28s NOT SHOWN  status %d, see %s\n' $$model $$switch $$status $$log; \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed
