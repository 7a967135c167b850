# ============================================================================
# backend.mk
# Clock tree, routing, GDS and own checks
# ============================================================================

.PHONY: cts global_route route eco_repair eco finish checks check-cases signoff

cts:          $(RESULTS)/4_1_cts.odb
global_route: $(RESULTS)/5_1_global_route.odb
route:        $(RESULTS)/5_3_fill.odb
eco_repair:   $(RESULTS)/5_4_eco_repair.odb
eco:          $(RESULTS)/5_4_eco.odb
finish:       $(RESULTS)/final.gds

CHECKS  := $(FLOW_DIR)/checks
SCHEDULE := flow/skew_schedule.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(STAMPS)/4_1_cts.sum:          $(RESULTS)/3_2_detail_place.odb $(SETUP) flow/cts.tcl flow/buffer_chains.tcl $(SCHEDULE) $(SDC)
$(STAMPS)/5_1_global_route.sum: $(RESULTS)/4_1_cts.odb $(SETUP) flow/route.tcl flow/buffer_chains.tcl $(SDC)
$(STAMPS)/5_2_route_start.sum:  $(RESULTS)/5_1_global_route.odb $(SETUP) flow/detail_route.tcl
$(STAMPS)/5_2_route.sum:        $(RESULTS)/5_2_route_start.odb $(SETUP) flow/detail_route_resume.tcl
$(STAMPS)/5_3_fill.sum:         $(RESULTS)/5_2_route.odb $(SETUP) flow/antenna.tcl
$(STAMPS)/5_4_eco_repair.sum:   $(RESULTS)/5_3_fill.odb $(SETUP) flow/eco_common.tcl flow/eco_repair.tcl $(SDC)
$(STAMPS)/5_4_eco.sum:          $(RESULTS)/5_4_eco_repair.odb $(SETUP) flow/eco_common.tcl flow/eco.tcl $(SDC)
$(STAMPS)/6_finish.sum:         $(RESULTS)/5_4_eco.odb $(SETUP) flow/finish.tcl

$(RESULTS)/4_1_cts.odb: $(STAMPS)/4_1_cts.sum
	$(OPENROAD) -log $(LOGS)/4_1_cts.log flow/cts.tcl

$(RESULTS)/5_1_global_route.odb: $(STAMPS)/5_1_global_route.sum
	$(OPENROAD) -log $(LOGS)/5_1_global_route.log flow/route.tcl

# The detailed router runs on ROUTE_CORES threads; its result is the same at
# a fixed thread count. Its first iterations are a stage of their own, so
# that a stopped build resumes after them.
$(RESULTS)/5_2_route_start.odb: $(STAMPS)/5_2_route_start.sum
	$(OPENROAD_ROUTE) -log $(LOGS)/5_2_route_start.log flow/detail_route.tcl

$(RESULTS)/5_2_route.odb: $(STAMPS)/5_2_route.sum
	$(OPENROAD_ROUTE) -log $(LOGS)/5_2_route.log flow/detail_route_resume.tcl

$(RESULTS)/5_3_fill.odb: $(STAMPS)/5_3_fill.sum
	$(OPENROAD_ROUTE) -log $(LOGS)/5_3_fill.log flow/antenna.tcl

# The ECO repairs hold, slew and capacitance on extracted wires and saves
# the nets that it changed with guides and no wires; the next stage routes
# only those.
$(RESULTS)/5_4_eco_repair.odb: $(STAMPS)/5_4_eco_repair.sum
	$(OPENROAD_ROUTE) -log $(LOGS)/5_4_eco_repair.log flow/eco_repair.tcl

$(RESULTS)/5_4_eco.odb: $(STAMPS)/5_4_eco.sum
	$(OPENROAD_ROUTE) -log $(LOGS)/5_4_eco.log flow/eco.tcl

$(RESULTS)/final.gds: $(STAMPS)/6_finish.sum
	$(OPENROAD) -log $(LOGS)/6_finish.log flow/finish.tcl

$(RESULTS)/final.odb $(RESULTS)/final.v $(RESULTS)/final.spef: $(RESULTS)/final.gds
$(RESULTS)/final_slow.spef $(RESULTS)/final_fast.spef: $(RESULTS)/final.gds

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Each check prints its figures as key and value and exits non-zero on a
# missed target or when it cannot run. Every check runs, and the target fails
# at the end if any of them failed.
CHECK_ENV := CHECK_ODB=$(abspath $(RESULTS)/final.odb)
CORNER_SPEF = CHECK_SPEF=$(abspath $(RESULTS)/final_$(1).spef)
CHECK_LOG  = 2>&1 | tee $(CHECKS)/$(1).txt | grep -E '^[a-z_0-9]+ +[-+0-9.(]|^(PASS|FAIL)'; \
             test $${PIPESTATUS[0]} -eq 0 || touch $(CHECKS)/failed

checks: $(RESULTS)/final.gds $(RESULTS)/2_1_floorplan.odb
	@rm -rf $(CHECKS) && mkdir -p $(CHECKS)
	@for corner in slow fast; do for mode in func shift; do \
	  $(CHECK_ENV) $(call CORNER_SPEF,$$corner) CHECK_CORNER=$$corner CHECK_MODE=$$mode openroad -no_init -exit \
	    scripts/clock_report.tcl $(call CHECK_LOG,clock_report_$${corner}_$$mode); \
	done; done
	@$(CHECK_ENV) openroad -no_init -exit scripts/hold_buffers.tcl $(call CHECK_LOG,hold_buffers)
	@$(CHECK_ENV) CHECK_START_ODB=$(abspath $(RESULTS)/2_1_floorplan.odb) openroad -no_init -exit \
	  scripts/utilization.tcl $(call CHECK_LOG,utilization)
	@scripts/scan_flush $(RESULTS)/final.v $(CHECKS)/scan_flush $(call CHECK_LOG,scan_flush)
	@scripts/reset_sim $(RESULTS)/final.v $(CHECKS)/reset_sim $(call CHECK_LOG,reset_sim)
	@python3 scripts/tm2_spacing.py $(RESULTS)/final.gds $(call CHECK_LOG,tm2_spacing)
	@test ! -e $(CHECKS)/failed || { echo "FAIL checks: see $(CHECKS)"; exit 1; }
	@echo "PASS checks"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The own checks and the sign-off command both run, whatever the other finds,
# and the target fails if either failed. A miss that stands in
# signoff/pending leaves the command's verdict OPEN, which exits 0.
signoff: $(RESULTS)/final.gds $(RESULTS)/2_1_floorplan.odb
	@$(MAKE) --no-print-directory checks; checks=$$?; \
	  signoff run signoff/repeater_core.toml; verdict=$$?; \
	  test $$checks -eq 0 -a $$verdict -eq 0

# ----------------------------------------------------------------------------
# Failing inputs of the own checks
# ----------------------------------------------------------------------------

# Each check must fail on its bad input. The target fails if one passes.
CASES := tests/cases/checks

check-cases: $(RESULTS)/final.gds $(RESULTS)/2_1_floorplan.odb
	@rm -rf $(CHECKS)/cases && mkdir -p $(CHECKS)/cases
	@! scripts/scan_flush $(CASES)/scan_chains_held_reset.v $(CHECKS)/cases/scan_flush
	@! scripts/reset_sim $(CASES)/reset_unknown_output.v $(CHECKS)/cases/reset_sim
	@! $(CHECK_ENV) $(call CORNER_SPEF,slow) CHECK_CORNER=slow CHECK_MODE=func CHECK_SCHEDULE=$(CASES)/skew_schedule_off_target.tcl \
	  openroad -no_init -exit scripts/clock_report.tcl > $(CHECKS)/cases/clock_report.txt
	@$(CHECK_ENV) CHECK_BAD_ODB=$(abspath $(CHECKS)/cases/hold_over_budget.odb) \
	  openroad -no_init -exit $(CASES)/hold_over_budget.tcl > /dev/null
	@! CHECK_ODB=$(abspath $(CHECKS)/cases/hold_over_budget.odb) openroad -no_init -exit \
	  scripts/hold_buffers.tcl > $(CHECKS)/cases/hold_buffers.txt
	@$(CHECK_ENV) CHECK_BAD_ODB=$(abspath $(CHECKS)/cases/dense_window.odb) \
	  openroad -no_init -exit $(CASES)/dense_window.tcl > /dev/null
	@! CHECK_ODB=$(abspath $(CHECKS)/cases/dense_window.odb) CHECK_START_ODB=$(abspath $(RESULTS)/2_1_floorplan.odb) \
	  openroad -no_init -exit scripts/utilization.tcl > $(CHECKS)/cases/utilization.txt
	@python3 $(CASES)/tm2_bad_layout.py $(CHECKS)/cases/tm2_bad.gds
	@! python3 scripts/tm2_spacing.py $(CHECKS)/cases/tm2_bad.gds > $(CHECKS)/cases/tm2_spacing.txt
	@echo "PASS check-cases: every check failed on its bad input"
