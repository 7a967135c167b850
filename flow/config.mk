# ============================================================================
# config.mk
# OpenROAD-flow-scripts settings for repeater_core
# ============================================================================

REPO_ROOT  := $(abspath $(dir $(DESIGN_CONFIG))..)
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS      := RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = repeater_core
export DESIGN_NICKNAME = repeater_core
export VERILOG_FILES   = $(sort $(wildcard $(REPO_ROOT)/rtl/*.sv))
export SDC_FILE        = $(REPO_ROOT)/constraints/func.sdc

# ----------------------------------------------------------------------------
# Corners and macros
# ----------------------------------------------------------------------------

# The kit's fast SRAM view is characterized at -55 C, the nearest it ships to
# the -40 C fast corner.
export CORNERS              = slow fast
export ADDITIONAL_LEFS      = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef)
export ADDITIONAL_GDS       = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Synthesis maps at the slow corner, where setup is closed.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 8695

# Synthesis buffers are removed at the floorplan, and cells are counted
# without them.
export REMOVE_ABC_BUFFERS = 1
