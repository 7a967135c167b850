# ============================================================================
# eco.sdc
# Constraints of the ECO stage test on the flow's example design (gcd)
# ============================================================================

# core_clk is the example's clock, short enough to miss setup at the slow
# corner, so that the repair sizes cells and tries sizes that it takes back.
# The project's other clocks are virtual: the repair's sizing loop asks for
# the worst path of each by name.
create_clock -name core_clk -period 2.0 [get_ports clk]
foreach name {tx_word_clk rx_word_clk pix_clk axi_clk} {
  create_clock -name $name -period 10.0
}

# Inputs that change early after the edge give hold misses, which the
# repair buffers.
set_input_delay -max 0.4 -clock core_clk [all_inputs -no_clocks]
set_input_delay -min -0.3 -clock core_clk [all_inputs -no_clocks]
set_output_delay 0.4 -clock core_clk [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs -no_clocks]
set_load 0.01 [all_outputs]
