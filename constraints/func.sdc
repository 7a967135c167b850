# ============================================================================
# func.sdc
# Functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set clock_periods {
  core_clk     8.695
  axi_clk     17.390
  rx_word_clk 10.000
  tx_word_clk 10.000
  pix_clk     10.000
}

set setup_uncertainty {
  core_clk     0.261
  axi_clk      0.522
  rx_word_clk  0.300
  tx_word_clk  0.300
  pix_clk      0.300
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable and test mode low, which selects the
# functional flop inputs, leaves each clock gate to its enable and puts the
# reset synchronizers in the reset paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Clocks, interfaces and crossings
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] repeater_core.sdc]
