# ============================================================================
# antenna.tcl
# Antenna repair on the detailed wires, then fill cells
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/5_2_route.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Diodes go in beside the failing pins, which needs the rows still free of
# fill cells, and the changed nets are routed again. Each round reruns the
# router's pin access and first passes over the whole die (25 minutes at 8
# threads in run pass3), so the rounds are capped at two, and what is left
# is reported and stands in the sign-off run's antenna check.
set round 0
while {[check_antennas] > 0 && $round < 2} {
  incr round
  puts "antenna repair after detailed routing, round $round"
  repair_antennas sg13g2_antennanp -iterations 5
  detailed_route -output_drc $reports_dir/5_3_antenna_drc_$round.rpt -verbose 1
}
check_antennas -report_file $reports_dir/5_3_antenna.rpt

# Fill cells only: the kit's decap cells break M1.b beside some cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement

# Diodes and fill cells join the supply nets
global_connect

write_db $results_dir/5_3_fill.odb
