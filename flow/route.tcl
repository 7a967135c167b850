# ============================================================================
# route.tcl
# Global route, repair on routed wires, antenna repair on the guides
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1

proc report_stage {label} {
  puts "== $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}

# Timing repair under one mode's constraints, with the wires that global
# routing drew. Clock nets are left alone: their buffers are the tree's.
proc repair_mode {mode checks} {
  global sdc_dir
  read_sdc $sdc_dir/$mode.sdc
  estimate_parasitics -global_routing
  if {"setup" in $checks} {
    repair_timing -setup -sequence "sizeup,swap,buffer" -repair_tns 100 -max_iterations 1500
  }
  if {"hold" in $checks} {
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
  }
}

# Clock leaves whose register pins see a slow edge: a weak driver is sized
# up, and a buf_16 that still cannot drive its wire gets a second buf_16
# beside the far pins. The sign-off bar is 150 ps at typical, and the same
# figure serves at slow, because on a long leaf the wire sets the edge and
# changes little between corners (0.70 ns at slow against 0.64 ns at typical
# in run pass1).
proc repair_clock_leaves {limit} {
  set late [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $limit} {
      dict lappend late [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }

  # The edits go straight to the database: the resizer's own commands stop
  # on parasitics that the previous edit left stale.
  set block  [ord::get_db_block]
  set units  [$block getDbUnitsPerMicron]
  set strong [[ord::get_db] findMaster sg13g2_buf_16]
  dict for {net pins} $late {
    set output [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"]
    if {[llength $output] != 1} continue
    set driver [sta::sta_to_db_inst [get_cells -of_objects $output]]
    set master [[$driver getMaster] getName]
    if {$master in {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}} {
      $driver swapMaster $strong
      puts "clock leaf $net: $master sized to sg13g2_buf_16"
      continue
    }

    set x 0
    set y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set index 0
    while {[$block findInst clock_leaf_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $strong clock_leaf_$index]
    set leaf [odb::dbNet_create $block clock_leaf_${index}_net]
    $leaf setSigType CLOCK
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $leaf
    }
    [$buffer findITerm A] connect [[sta::sta_to_db_pin $output] getNet]
    [$buffer findITerm X] connect $leaf
    $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    puts "clock leaf $net: [llength $pins] pins behind clock_leaf_$index"
  }
  return [dict size $late]
}

# New or resized cells are legalized, and only the nets that they moved are
# routed again.
proc legalize_and_reroute {label} {
  global reports_dir
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports_dir/5_1_congestion_$label.rpt
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

read_db $results_dir/4_1_cts.odb
read_sdc $sdc_dir/func.sdc
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Signals stay on Metal2 to Metal5. Metal2 carries the cell pins' access, so
# it gives up half of its capacity, and Metal3 a third. At 0.65 and 0.50
# the full design still overflowed after 40 extra iterations.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Clock leaves first, on placement wires, so that the router and the data
# repair see their final edges. Global routing's incremental mode stopped
# on stale parasitics after these database edits.
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  set count [repair_clock_leaves 0.15]
  detailed_placement
  estimate_parasitics -placement
  if {$count == 0} break
}

global_route -congestion_iterations 100 -congestion_report_file $reports_dir/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage "global route, before repair"

# Routed wires are longer than the placement estimate: nets of the line
# buffer's wide registers reached 6 ns slews and 620 fF in run pass1, where
# nothing was repaired after global routing. The margins cover the step
# from the router's estimate to extraction.
repair_design -slew_margin 10 -cap_margin 10
legalize_and_reroute repair_design

# Setup and hold in func, then the scan shift paths' hold, then func hold
# again for what the shift buffers changed. Shift buffers sit on scan data
# inputs, which func mode does not time, so setup is not repeated.
repair_mode func  {setup hold}
repair_mode shift {hold}
repair_mode func  {hold}
legalize_and_reroute repair_timing

read_sdc $sdc_dir/func.sdc
estimate_parasitics -global_routing
report_stage "global route, after repair"

# Antennas, with a margin for the difference between the router's guides
# and the detailed wires
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement
check_antennas -report_file $reports_dir/5_1_antenna.rpt

# Repair cells and diodes join the supply nets
global_connect

write_db $results_dir/5_1_global_route.odb
