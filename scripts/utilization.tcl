# ============================================================================
# utilization.tcl
# Core utilization and placed cell density
# ============================================================================

set start_odb $::env(CHECK_START_ODB)
set final_odb $::env(CHECK_ODB)

set start_target  54.0
set start_margin  1.0
set density_limit 65.0
set window_um     100.0

foreach path [list $start_odb $final_odb] {
  if {![file exists $path]} {
    puts "FAIL utilization: $path not found"
    exit 1
  }
}

# Cells, macros and core of one database, fill and antenna cells left out
proc measure {odb} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $odb
  set block [[$database getChip] getBlock]
  set units [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  return [list $cells $macros $core_area $block]
}

# ----------------------------------------------------------------------------
# Starting utilization, synthesized netlist at the floorplan
# ----------------------------------------------------------------------------

lassign [measure $start_odb] cells macros core_area
set start [expr {100.0 * ($cells + $macros) / $core_area}]
puts [format "%-30s %.2f" utilization_start_pct $start]
puts [format "%-30s %.0f" core_area_um2 $core_area]

# ----------------------------------------------------------------------------
# Final utilization and density
# ----------------------------------------------------------------------------

lassign [measure $final_odb] cells macros core_area block
set final [expr {100.0 * ($cells + $macros) / $core_area}]
puts [format "%-30s %.2f" utilization_final_pct $final]
puts [format "%-30s %.0f" standard_cell_area_um2 $cells]

# Density in square windows over the rows. Windows less than half covered by
# rows, at macro halos and the core's edge, are left out.
set units  [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set window [expr {int($window_um * $units)}]
set columns [expr {int(ceil(double([$core dx]) / $window))}]
set lines   [expr {int(ceil(double([$core dy]) / $window))}]
set row_area  [dict create]
set cell_area [dict create]

foreach row [$block getRows] {
  set box    [$row getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set line   [expr {([$box yMin] - [$core yMin]) / $window}]
  set first  [expr {([$box xMin] - [$core xMin]) / $window}]
  set last   [expr {([$box xMax] - 1 - [$core xMin]) / $window}]
  for {set column $first} {$column <= $last} {incr column} {
    set left  [expr {max([$box xMin], [$core xMin] + $column * $window)}]
    set right [expr {min([$box xMax], [$core xMin] + ($column + 1) * $window)}]
    dict incr row_area "$column $line" [expr {($right - $left) * $height}]
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} continue
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $window}]
  set line   [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $window}]
  dict incr cell_area "$column $line" [expr {[$box getDX] * [$box getDY]}]
}

set worst 0.0
set worst_window ""
set counted 0
set over 0
set all_rows 0.0
set all_cells 0.0
dict for {key rows} $row_area {
  if {$rows < 0.5 * $window * $window} continue
  incr counted
  set used [expr {[dict exists $cell_area $key] ? [dict get $cell_area $key] : 0}]
  set density [expr {100.0 * $used / $rows}]
  set all_rows  [expr {$all_rows + $rows}]
  set all_cells [expr {$all_cells + $used}]
  if {$density > $density_limit} {
    incr over
  }
  if {$density > $worst} {
    set worst $density
    lassign $key column line
    set worst_window [format "%.0f %.0f" [expr {$column * $window_um}] [expr {$line * $window_um}]]
  }
}
puts [format "%-30s %.2f" density_max_pct $worst]
puts [format "%-30s %s" density_max_window_um "($worst_window)"]
puts [format "%-30s %d" density_windows $counted]
puts [format "%-30s %d" density_windows_over_limit $over]
if {$counted > 0} {
  puts [format "%-30s %.2f" density_mean_pct [expr {100.0 * $all_cells / $all_rows}]]
}

set failed 0
if {abs($start - $start_target) > $start_margin} {
  puts [format "FAIL utilization: starting utilization %.2f%%, target %.0f%%" $start $start_target]
  set failed 1
}
if {$counted == 0} {
  puts "FAIL utilization: no density window measured"
  set failed 1
}
if {$worst > $density_limit} {
  puts [format "FAIL utilization: density %.1f%% at (%s) um over %.0f%%" $worst $worst_window $density_limit]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS utilization"
