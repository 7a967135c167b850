# ============================================================================
# eco.tcl
# Detailed routing of the nets that the ECO repair changed
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set ::clock_tree_built 1

set input  $results_dir/5_4_eco_repair.odb
set output $results_dir/5_4_eco.odb

read_db $input
set block [ord::get_db_block]
foreach name {eco_figures eco_antennas eco_changed} {
  if {[odb::dbProperty_find $block $name] eq "NULL"} {
    error "eco: [file tail $input] holds no $name property; run the repair stage again"
  }
}
set figures  [[odb::dbStringProperty_find $block eco_figures] getValue]
set antennas [[odb::dbIntProperty_find $block eco_antennas] getValue]
set changed  [[odb::dbIntProperty_find $block eco_changed] getValue]
puts "eco: $changed nets changed by the repair, $antennas nets over the antenna ratio before it"

# Layers and capacity as in the repair stage, for the router and for the
# antenna repair's guides
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.00

# ----------------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------------

# The router keeps every net that still has wires and routes the rest. Its
# result is saved before the antenna rounds, which rerun pin access over the
# whole design.
if {$changed > 0} {
  detailed_route -output_drc $reports_dir/5_4_eco_drc.rpt -verbose 1
  write_db $results_dir/5_4_eco_route.odb
}

# Rerouted nets can break antenna rules that held before. Diodes go in
# beside the failing pins and their nets are routed again, two rounds at
# most, as after the first detailed route.
set round 0
set antennas_after [check_antennas -report_file $reports_dir/5_4_eco_antenna.rpt]
while {$antennas_after > $antennas && $round < 2} {
  incr round
  puts "eco: antenna repair, round $round"
  repair_antennas sg13g2_antennanp -iterations 5
  detailed_route -output_drc $reports_dir/5_4_eco_antenna_drc_$round.rpt -verbose 1
  set antennas_after [check_antennas -report_file $reports_dir/5_4_eco_antenna.rpt]
}
if {$antennas_after > $antennas} {
  error "eco: $antennas_after nets break antenna rules against $antennas before"
}

set violations [expr {$changed > 0 ? [detailed_route_num_drvs] : 0}]
if {$violations > 0} {
  error "eco: detailed routing left $violations violations, see $reports_dir/5_4_eco_drc.rpt"
}

# Fill cells only: the kit's decap cells break M1.b beside some cells. The
# repair stage took them out wherever it changed a cell.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement

# Repair cells, diodes and fill cells join the supply nets
global_connect

write_db $output

# ----------------------------------------------------------------------------
# Timing after repair
# ----------------------------------------------------------------------------

read_extracted $output after
foreach mode {shift func} {
  read_sdc $sdc_dir/$mode.sdc
  report_figures after $mode
}
report_summary $reports_dir/5_4_eco.txt
