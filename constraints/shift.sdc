# ============================================================================
# shift.sdc
# Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set clock_periods {
  core_clk    40.0
  axi_clk     40.0
  rx_word_clk 40.0
  tx_word_clk 40.0
  pix_clk     40.0
}

set setup_uncertainty {
  core_clk     1.2
  axi_clk      1.2
  rx_word_clk  1.2
  tx_word_clk  1.2
  pix_clk      1.2
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift mode holds the scan enable and test mode high, which selects the scan
# inputs, opens every clock gate and drives the resets straight from their
# ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Clocks, interfaces and crossings
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] repeater_core.sdc]
