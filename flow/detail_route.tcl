# ============================================================================
# detail_route.tcl
# Guides and first detailed-route iterations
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
# again here with pass13's share held back on Metal3 and Metal4, whose
# detailed routing converged in four iterations, and all of Metal5. In a
# trial they overflowed by 401 gcell edges, nearly all in the history's
# block, and more iterations of the global router do not remove them. Region
# adjustments, which would keep the route stage's capacities in that block
# alone, cut the capacity along the regions' edges (8,073 overflows, most
# on the edges). The guides run at a fixed thread count, so that they repeat
# exactly.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.00
set route_threads [ord::thread_count]
set_thread_count 8
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $reports_dir/5_2_guides_congestion.rpt -verbose
set_thread_count $route_threads

# The first two iterations are the router's longest (pass18: 30 and 23
# minutes on 14 threads, 35,782 violations left after the second). Their
# result is saved, and the next stage goes on from its wires, so that a
# stopped run resumes there rather than at the guides.
detailed_route -droute_end_iter 1 -output_drc $reports_dir/5_2_route_start_drc.rpt -verbose 1

write_db $results_dir/5_2_route_start.odb
