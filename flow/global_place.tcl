# ============================================================================
# global_place.tcl
# Global placement and electrical repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/2_3_grid.odb
read_sdc $sdc_dir/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The RTL instantiates its own clock gates from sg13g2_slgcp_1, and these
# stay in place. The resizer must not add more of them.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Every tied pin gets its own tie cell beside it, the SRAMs' tied BIST pins
# included, so no tie net breaks the fanout limit.
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set density 0.55

# A first pass without pins gives the cell positions that the scan chains
# and the pins follow.
global_placement -skip_io -density $density

# buffer_ports passes over inputs under case analysis, but these switch in
# test.
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets $port] -buffer_name ${port}_input
}

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] pins.tcl]

# The routability mode raises its target density as it inflates cells. With
# the repaired rate control it packed the channel above u_lb2 to 66% of its
# rows (limit 65%) at a target of 0.71, so its target is capped at 0.60.
global_placement -timing_driven -routability_driven -density $density -routability_max_density 0.60

# ----------------------------------------------------------------------------
# Ports, slew, capacitance and fanout
# ----------------------------------------------------------------------------

estimate_parasitics -placement

buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# Where a chain's last flop also drives logic, buffer_ports leaves that
# flop's net with the port's own name, and the written netlist then joins it
# to the port as a second driver. Such nets are renamed.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    $net rename "[$bterm getName]_internal"
  }
}

# Case analysis makes the scan enable and test mode nets constant, and repair
# would then leave their fanout of thousands unbuffered. It is lifted for the
# rest of this session.
unset_case_analysis [get_ports {scan_en test_mode}]

# Repair aims at 1 ns slews, 60% inside the kit's 2.5 ns limit, because the
# long nets between the link strip and the register file lose a nanosecond
# at the full limit.
repair_design -slew_margin 60

# New buffers and tie cells join the supply nets
global_connect

write_db $results_dir/3_1_global_place.odb
