# ============================================================================
# detail_route.tcl
# Detailed route of the globally routed design
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/5_1_global_route.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Guides for the detailed router
#
# The route stage repairs timing on guides that use nearly all of Metal3 to
# Metal5, since the colour history's block above the east column overflows
# with more held back. Routed on those guides, pass16 still had 1,248
# violations after eleven iterations, with Metal3 to Metal5 shorts from the
# first iteration on (twice those of pass13). The guides are therefore made
# again here: the same capacities inside the history's block (x from
# 1,780 um, y from 640 to 1,360 um), and outside it about as much held back
# as in pass13, whose detailed routing converged in four iterations. Region adjustments scale the layer's remaining capacity.
# The guides run at a fixed thread count, so that they repeat exactly.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.00
foreach box {{0 0 1780 1852.2} {1780 0 2761.92 640} {1780 1360 2761.92 1852.2}} {
  set_global_routing_region_adjustment $box -layer Metal3 -adjustment 0.18
  set_global_routing_region_adjustment $box -layer Metal4 -adjustment 0.06
  set_global_routing_region_adjustment $box -layer Metal5 -adjustment 0.15
}
set route_threads [ord::thread_count]
set_thread_count 8
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $reports_dir/5_2_guides_congestion.rpt -verbose
set_thread_count $route_threads

detailed_route -output_drc $reports_dir/5_2_route_drc.rpt -verbose 1

# The detailed wires break antenna rules that the guides did not (85 nets in
# run pass3). They are counted here and repaired in the next stage, so that
# a long repair does not cost this stage's database.
check_antennas -report_file $reports_dir/5_2_antenna.rpt

write_db $results_dir/5_2_route.odb
