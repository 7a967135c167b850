# ============================================================================
# project.mk
# Checks, sign-off and continuous integration targets
# ============================================================================

.PHONY: lint model-test cases proofs ci early signoff selftest-checks eco-test

SIGNOFF_CONFIG := signoff/repeater_core.toml
PYTHON         ?= $(or $(PYTHON_EXE),python3)
DESIGN_FILES    = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# ----------------------------------------------------------------------------
# RTL and model
# ----------------------------------------------------------------------------

KIT_REF    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELLS  := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_MACROS := $(foreach macro,1P_512x64 2P_512x32 2P_256x32,$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_$(macro)_c2_bm_bist.v)

lint:
	mkdir -p build/lint
	python3 lint/macro_stubs.py build/lint/macro_stubs.sv $(KIT_MACROS)
	verilator --lint-only -Wall -Wno-SPECIFYIGN lint/waivers.vlt $(KIT_CELLS) build/lint/macro_stubs.sv \
	  $(DESIGN_FILES) --top-module repeater_core

model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# Mutants that the bench cannot catch, proved equivalent
proofs:
	tests/proofs/predict_min_bde.sh build/proofs/predict_min_bde
	tests/proofs/rc_offset_increment_first.sh build/proofs/rc_offset_increment_first

# ----------------------------------------------------------------------------
# Own checks seen failing on bad inputs
# ----------------------------------------------------------------------------

selftest-checks:
	mkdir -p build/selftest
	$(PYTHON) tests/cases/checks/tm2_bad_layout.py build/selftest/tm2_bad.gds
	! $(PYTHON) scripts/tm2_spacing.py build/selftest/tm2_bad.gds

# The two ECO stages on the flow's example design, routed by the flow, and
# their check of unrouted nets seen failing on a bad input
eco-test:
	tests/eco/run.sh build/eco_test

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

early: $(RESULTS)/3_1_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_1_global_place.odb --out build/signoff/early

ci: model-test selftest-checks proofs eco-test
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/ci
	$(MAKE) flow-check
	$(MAKE) early

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS := $(FLOW_DIR)/views

.PHONY: views
views: $(RESULTS)/final.gds
	mkdir -p $(VIEWS)
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner FLOW_VIEWS=$(abspath $(VIEWS)) openroad -no_init -exit \
	    -log $(LOGS)/views_$$corner.log flow/views.tcl || exit 1; \
	done
	cp $(RESULTS)/final.gds $(RESULTS)/final_slow.spef $(RESULTS)/final_fast.spef $(VIEWS)/
	cp constraints/func.sdc constraints/shift.sdc constraints/repeater_core.sdc $(VIEWS)/
	cp flow/skew_schedule.tcl $(VIEWS)/
