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
# Build and run one model
# ----------------------------------------------------------------------------

# $(1) model source, $(2) verifier name, $(3) threads
define build_verifier
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --threads $(3) --output $(MODEL_BUILD)/$(2).c $(1)
	$(MODEL_CC) -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread
endef

# $(1) model name
define check_model
	$(call build_verifier,$(MODEL_DIR)/$(1).m,$(1),4)
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1
	grep -q "No error found" $(MODEL_BUILD)/$(1).log
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$(1).log | tail -n 1
endef

# A fault switch must make its model fail with the given error, which shows
# that the check can fail. One thread keeps the first error found the same
# from run to run.
# $(1) model name, $(2) switch, $(3) expected error
define check_fault
	mkdir -p $(MODEL_BUILD)
	sed 's/^\(  $(2) *: \)false;/\1true;/' $(MODEL_DIR)/$(1).m > $(MODEL_BUILD)/$(1)_$(2).m
	grep -q '^  $(2) *: true;' $(MODEL_BUILD)/$(1)_$(2).m
	$(call build_verifier,$(MODEL_BUILD)/$(1)_$(2).m,$(1)_$(2),1)
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1)_$(2) > $(MODEL_BUILD)/$(1)_$(2).log 2>&1; test $$? -eq 1
	grep -qF "$(3)" $(MODEL_BUILD)/$(1)_$(2).log
	@echo "$(1) with $(2): caught"
endef

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

model:
	$(call check_model,forwarding)
	$(call check_fault,forwarding,EVENTS_FROM_BAD_FRAMES,arrival events differ from words accepted downstream)
	$(call check_fault,forwarding,REWRITE_ON_RX_VERSION,word forwarded in another stream's slot)
	$(call check_model,rate_model_pipeline)
	$(call check_fault,rate_model_pipeline,WRITE_AT_C5,undefined RM read data used)
