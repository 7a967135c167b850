# ============================================================================
# report_timing.tcl
# Placed timing per clock at the slow corner
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set mode  $::env(FLOW_MODE)
set stage $::env(FLOW_STAGE)

read_db $results_dir/$stage.odb
read_sdc $sdc_dir/$mode.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slack per clock
# ----------------------------------------------------------------------------

set report [open $reports_dir/3_3_timing_$mode.txt w]
puts $report [format "%-12s %-6s %9s %10s %9s" clock check wns_ns tns_ns failing]

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_group $clock -path_delay $side -corner slow \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9]
    set worst 1e9
    set total 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts $report [format "%-12s %-6s %9.3f %10.3f %9d" $clock $check $worst $total $failing]
  }
}
close $report

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

set paths_file $reports_dir/3_3_timing_${mode}_paths.txt
file delete $paths_file
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  report_checks -path_delay max -corner slow -path_group $clock -group_path_count 3 \
    -endpoint_path_count 1 -fields {fanout capacitance slew} -format full_clock >> $paths_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports_dir/3_3_timing_${mode}_electrical.txt
