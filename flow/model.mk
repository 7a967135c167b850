# ============================================================================
# model.mk
# Murphi protocol models, run by make model
# ============================================================================

MODEL_DIR     := model/protocol
MODEL_BUILD   := build/protocol
MODEL_SECONDS := 300
RUMUR_FLAGS   := --deadlock-detection stuttering
MODEL_CC      := cc -O2 -mcx16

.PHONY: model

# ----------------------------------------------------------------------------
# Build and run one configuration
# ----------------------------------------------------------------------------

# $(1) model, $(2) run name, $(3) constants as NAME=VALUE, $(4) threads
define run_model
	mkdir -p $(MODEL_BUILD)
	cp $(MODEL_DIR)/$(1).m $(MODEL_BUILD)/$(2).m
	for setting in $(3); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^\(  $$name *: \).*;/\1$$value;/" $(MODEL_BUILD)/$(2).m; \
	  grep -q "^  $$name *: $$value;" $(MODEL_BUILD)/$(2).m || exit 1; \
	done
	rumur $(RUMUR_FLAGS) --threads $(4) --output $(MODEL_BUILD)/$(2).c $(MODEL_BUILD)/$(2).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(2) > $(MODEL_BUILD)/$(2).log 2>&1; echo $$? > $(MODEL_BUILD)/$(2).status
endef

# $(1) model, $(2) run name, $(3) constants
define check_model
	$(call run_model,$(1),$(2),$(3),4)
	test "$$(cat $(MODEL_BUILD)/$(2).status)" -eq 0
	grep -q "No error found" $(MODEL_BUILD)/$(2).log
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$(2).log | tail -n 1
endef

# A fault switch must make its model fail with the given error, which shows
# that the check can fail. One thread keeps the first error found the same
# from run to run.
# $(1) model, $(2) run name, $(3) constants, $(4) expected error
define check_fault
	$(call run_model,$(1),$(2),$(3),1)
	test "$$(cat $(MODEL_BUILD)/$(2).status)" -eq 1
	grep -qF "$(4)" $(MODEL_BUILD)/$(2).log
	@echo "$(2): caught"
endef

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

THREE_FRAMES := FRAMES=3 OWN_WORDS=false

model:
	$(call check_model,forwarding,forwarding,)
	$(call check_model,forwarding,forwarding_three_frames,$(THREE_FRAMES))
	$(call check_model,rate_model_pipeline,rate_model_pipeline,)
	$(call check_fault,forwarding,serve_failed_frames,SERVE_FAILED_FRAMES=true,arrival events differ from words accepted downstream)
	$(call check_fault,forwarding,rewrite_on_rx_version,REWRITE_ON_RX_VERSION=true,stream pointer on a frame without a word of its stream)
	$(call check_fault,forwarding,serve_at_full_buffer,$(THREE_FRAMES) SERVE_AT_FULL_BUFFER=true,deadlock)
	$(call check_fault,rate_model_pipeline,write_at_c5,WRITE_AT_C5=true,undefined RM read data used)
