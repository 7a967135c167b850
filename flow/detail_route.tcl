# ============================================================================
# detail_route.tcl
# Detailed route of the globally routed design
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/5_1_global_route.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

detailed_route -output_drc $reports_dir/5_2_route_drc.rpt -verbose 1

# The detailed wires break antenna rules that the guides did not (85 nets in
# run pass3). They are counted here and repaired in the next stage, so that
# a long repair does not cost this stage's database.
check_antennas -report_file $reports_dir/5_2_antenna.rpt

write_db $results_dir/5_2_route.odb
