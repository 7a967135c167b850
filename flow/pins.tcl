# ============================================================================
# pins.tcl
# Pin regions by interface edge
# ============================================================================

set block     [ord::get_db_block]
set units     [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_low  [expr {double([$core yMin]) / $units}]

# Edge positions follow the provisional 2,197 x 1,464 um core and scale with
# the real one.
set scale_x [expr {double([$core dx]) / $units / 2197.0}]
set scale_y [expr {double([$core dy]) / $units / 1464.0}]

proc edge_range {edge low high scale offset} {
  return [format "%s:%.2f-%.2f" $edge [expr {$offset + $low * $scale}] [expr {$offset + $high * $scale}]]
}

set link_tx  {link_tx_data[*] link_tx_flags[*] tx_word_clk tx_rst_n}
set link_rx  {link_rx_data[*] link_rx_flags[*] rx_word_clk rx_rst_n}
set panel    {panel_rgb[*] panel_hs panel_vs panel_de pix_clk pix_rst_n}
set register {s_axi_* irq core_clk axi_clk core_rst_n axi_rst_n}
set test     {scan_en test_mode scan_in[*] scan_out[*]}

set_io_pin_constraint -pin_names [get_ports $link_tx]  -region [edge_range left    60  400 $scale_y $core_low]
set_io_pin_constraint -pin_names [get_ports $link_rx]  -region [edge_range left   420  760 $scale_y $core_low]
set_io_pin_constraint -pin_names [get_ports $panel]    -region [edge_range right 1050 1400 $scale_y $core_low]
set_io_pin_constraint -pin_names [get_ports $register] -region [edge_range bottom 900 1400 $scale_x $core_left]
set_io_pin_constraint -pin_names [get_ports $test]     -region [edge_range top    900 1400 $scale_x $core_left]

place_pins -hor_layers Metal3 -ver_layers Metal2
