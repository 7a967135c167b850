# ============================================================================
# Makefile
# Build targets of repeater_core
# ============================================================================

SHELL     := /bin/bash
NUM_CORES   := 8
ROUTE_CORES := 14

# ----------------------------------------------------------------------------
# Flow: synthesis to detailed placement
# ----------------------------------------------------------------------------

FLOW_DIR     := build/flow
RESULTS      := $(FLOW_DIR)/results
REPORTS      := $(FLOW_DIR)/reports
LOGS         := $(FLOW_DIR)/logs
STAMPS       := $(FLOW_DIR)/stamps
ORFS         := /opt/orfs/flow
ORFS_WORK    := $(abspath $(FLOW_DIR)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/repeater_core/base

export FLOW_RESULTS     := $(abspath $(RESULTS))
export FLOW_REPORTS     := $(abspath $(REPORTS))
export FLOW_CONSTRAINTS := $(abspath constraints)

OPENROAD       := openroad -no_init -exit -threads $(NUM_CORES)
OPENROAD_ROUTE := openroad -no_init -exit -threads $(ROUTE_CORES)
RTL      := $(sort $(wildcard rtl/*.sv))
SDC      := $(wildcard constraints/*.sdc)
SETUP    := flow/setup.tcl

.PHONY: synth floorplan place flow-check FORCE
.DELETE_ON_ERROR:

synth:     $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_3_grid.odb
place:     $(REPORTS)/3_3_timing_func.txt $(REPORTS)/3_3_timing_shift.txt

# A stage reruns when the content of its inputs changes, whatever their
# dates. Each stamp holds the checksums of one stage's inputs and is
# rewritten only when they differ.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/synth.sum:            $(RTL) flow/config.mk
$(STAMPS)/2_1_floorplan.sum:    $(RESULTS)/1_synth.v $(SETUP) flow/floorplan.tcl flow/pins.tcl $(SDC)
$(STAMPS)/2_2_scan.sum:         $(RESULTS)/2_1_floorplan.odb $(SETUP) flow/scan.tcl
$(STAMPS)/2_3_grid.sum:         $(RESULTS)/2_2_scan.odb $(SETUP) flow/power_grid.tcl
$(STAMPS)/3_1_global_place.sum: $(RESULTS)/2_3_grid.odb $(SETUP) flow/global_place.tcl flow/scan_stitch.tcl \
                                flow/pins.tcl $(SDC)
$(STAMPS)/3_2_detail_place.sum: $(RESULTS)/3_1_global_place.odb $(SETUP) flow/detail_place.tcl flow/buffer_chains.tcl $(SDC)
$(STAMPS)/3_3_timing_func.sum:  $(RESULTS)/3_2_detail_place.odb $(SETUP) flow/report_timing.tcl $(SDC)
$(STAMPS)/3_3_timing_shift.sum: $(RESULTS)/3_2_detail_place.odb $(SETUP) flow/report_timing.tcl $(SDC)

# Synthesis runs in OpenROAD-flow-scripts from a clean work area
$(RESULTS)/1_synth.v: $(STAMPS)/synth.sum
	rm -rf $(ORFS_WORK)
	mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	$(MAKE) -C $(ORFS) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	  NUM_CORES=$(NUM_CORES) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/ihp-sg13g2/repeater_core/base/synth_stat.txt $(REPORTS)/1_synth_stat.txt

# Own stages, each from the database of the one before
$(RESULTS)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan.sum
	$(OPENROAD) -log $(LOGS)/2_1_floorplan.log flow/floorplan.tcl

$(RESULTS)/2_2_scan.odb: $(STAMPS)/2_2_scan.sum
	$(OPENROAD) -log $(LOGS)/2_2_scan.log flow/scan.tcl

$(RESULTS)/2_3_grid.odb: $(STAMPS)/2_3_grid.sum
	$(OPENROAD) -log $(LOGS)/2_3_grid.log flow/power_grid.tcl

$(RESULTS)/3_1_global_place.odb: $(STAMPS)/3_1_global_place.sum
	$(OPENROAD) -log $(LOGS)/3_1_global_place.log flow/global_place.tcl

$(RESULTS)/3_2_detail_place.odb: $(STAMPS)/3_2_detail_place.sum
	$(OPENROAD) -log $(LOGS)/3_2_detail_place.log flow/detail_place.tcl

# Placed timing at the slow corner, one session for each mode
$(REPORTS)/3_3_timing_%.txt: $(STAMPS)/3_3_timing_%.sum
	FLOW_MODE=$* FLOW_STAGE=3_2_detail_place $(OPENROAD) -log $(LOGS)/3_3_timing_$*.log flow/report_timing.tcl

# ----------------------------------------------------------------------------
# Continuous integration: the flow through global placement
# ----------------------------------------------------------------------------

flow-check: $(RESULTS)/3_1_global_place.odb
	FLOW_STAGE=3_1_global_place FLOW_MODE=func  $(OPENROAD) -log $(LOGS)/check_flow_func.log scripts/check_flow.tcl
	FLOW_STAGE=3_1_global_place FLOW_MODE=shift $(OPENROAD) -log $(LOGS)/check_flow_shift.log scripts/check_flow.tcl
	FLOW_STAGE=3_1_global_place $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

-include flow/backend.mk

-include project.mk
-include flow/model.mk
