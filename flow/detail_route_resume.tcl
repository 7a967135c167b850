# ============================================================================
# detail_route_resume.tcl
# Detailed routing to the end from saved wires
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/5_2_route_start.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The router keeps the wires and guides that it reads and repairs their
# violations with its whole schedule of iterations.
detailed_route -output_drc $reports_dir/5_2_route_drc.rpt -verbose 1

# The detailed wires break antenna rules that the guides did not (85 nets in
# run pass3). They are counted here and repaired in the next stage, so that
# a long repair does not cost this stage's database.
check_antennas -report_file $reports_dir/5_2_antenna.rpt

write_db $results_dir/5_2_route.odb
