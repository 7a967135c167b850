# ============================================================================
# route.tcl
# Global route, repair on routed wires, antenna repair, detailed route, fill
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set step $::env(ROUTE_STEP)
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
proc repair_mode {mode} {
  global sdc_dir
  read_sdc $sdc_dir/$mode.sdc
  estimate_parasitics -global_routing
  if {$mode eq "func"} {
    repair_timing -setup -sequence "sizeup,swap,buffer" -repair_tns 100 -max_iterations 1500
  }
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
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

if {$step eq "global"} {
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

  global_route -congestion_iterations 100 -congestion_report_file $reports_dir/5_1_congestion.rpt -verbose

  estimate_parasitics -global_routing
  report_stage "global route, before repair"

  # Routed wires are longer than the placement estimate: nets of the line
  # buffer's wide registers reached 6 ns slews and 620 fF in run pass1, where
  # nothing was repaired after global routing. The margins cover the step
  # from the router's estimate to extraction.
  repair_design -slew_margin 10 -cap_margin 10
  legalize_and_reroute repair_design

  # Setup and hold, func first, then the scan shift paths' hold, then func
  # again for what the shift buffers changed
  repair_mode func
  repair_mode shift
  repair_mode func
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
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

if {$step eq "detail"} {
  read_db $results_dir/5_1_global_route.odb
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

  set route_args [list -output_drc $reports_dir/5_2_route_drc.rpt -verbose 1]
  detailed_route {*}$route_args

  # The detailed wires break antenna rules that the guides did not (40 nets
  # in run pass1). Diodes go in beside the failing pins, which needs the
  # rows still free of fill cells, and the changed nets are routed again.
  set round 0
  while {[check_antennas] > 0 && $round < 3} {
    incr round
    puts "antenna repair after detailed routing, round $round"
    repair_antennas sg13g2_antennanp -iterations 5
    detailed_route {*}$route_args
  }
  check_antennas -report_file $reports_dir/5_2_antenna.rpt

  # Fill cells only: the kit's decap cells break M1.b beside some cells
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement

  # Diodes and fill cells join the supply nets
  global_connect

  write_db $results_dir/5_2_route.odb
}
