# ============================================================================
# floorplan.tcl
# Outline, macro placement and pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
read_verilog $results_dir/1_synth.v
link_design repeater_core
read_sdc $sdc_dir/func.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Synthesis buffers go before the cells are counted, and placement repairs
# what it needs.
remove_buffers

# ----------------------------------------------------------------------------
# Cell count
# ----------------------------------------------------------------------------

# Logic cells by unit, without buffers and tie cells
set macros {}
set cell_area 0.0
set macro_area 0.0
set cells_of {}
set flops_of {}
set area_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_tie* [$master getName]]} continue
  set unit [lindex [split [$inst getName] "./"] 0]
  if {![string match u_* $unit]} {
    set unit top
  }
  dict incr cells_of $unit
  dict incr flops_of $unit [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GATE] eq "NULL"}]
  dict incr area_of $unit [expr {round($area)}]
}

set report [open $reports_dir/2_1_floorplan_cells.txt w]
puts $report [format "%-20s %8s %8s %10s" unit cells flops area_um2]
foreach unit [lsort [dict keys $cells_of]] {
  puts $report [format "%-20s %8d %8d %10d" $unit [dict get $cells_of $unit] [dict get $flops_of $unit] [dict get $area_of $unit]]
}
puts $report [format "%-20s %8d %8d %10d" total [tcl::mathop::+ {*}[dict values $cells_of]] \
  [tcl::mathop::+ {*}[dict values $flops_of]] [tcl::mathop::+ {*}[dict values $area_of]]]
close $report

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline is fixed at RTL freeze. It was derived from the frozen RTL's
# synthesis as (cell area + macro area) / 0.54 at 3:2, rounded up to whole
# sites and rows (specification, section 9.1); a later netlist keeps it.
set site_width   0.48
set row_height   3.78
set core_width   2741.76
set core_height  1829.52
set margin_x     [expr {21 * $site_width}]
set margin_y     [expr {3 * $row_height}]
set die_width    [expr {$core_width + 2 * $margin_x}]
set die_height   [expr {$core_height + 2 * $margin_y}]

puts [format "cells    %10.0f um2  %d instances" $cell_area [expr {[llength [$block getInsts]] - [llength $macros]}]]
puts [format "macros   %10.0f um2  %d instances" $macro_area [llength $macros]]
puts [format "core     %10.2f x %.2f um, utilization %.1f%%" $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid speed up routing
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Each pair faces its channel: the lower macro is mirrored so that its pins,
# on the bottom edge of the LEF, face up. Macros are never rotated, because
# their supply pins run upright on Metal4. The space column is the gap below
# each macro, from the core's edge or the macro beneath, in um of the
# provisional 1,464 um core. Channels keep their width, and the gaps below
# the mirrored macros grow with the core's height.
set halo 10.0
set west_column {
  u_fb0 MX  20
  u_fb1 R0  60
  u_rb0 MX  50
  u_rb1 R0  60
  u_rm0 MX  50
  u_rm1 R0  80
}
set east_column {
  u_lb0 MX  20
  u_lb1 R0 170
  u_lb2 MX  50
}

proc find_macro {macros pattern} {
  set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] "*${pattern}\[./\]*"]
  if {[llength $found] != 1} {
    error "macro $pattern matches [llength $found] instances: $found"
  }
  return [lindex $found 0]
}

# The west column starts 150 um in, after the link strip. The east column
# ends one halo short of the core's east edge.
proc place_column {block macros column side halo scale} {
  set units [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set y     [expr {double([$core yMin]) / $units}]
  foreach {pattern orientation space} $column {
    set name   [find_macro $macros $pattern]
    set master [[$block findInst $name] getMaster]
    set width  [expr {double([$master getWidth]) / $units}]
    set height [expr {double([$master getHeight]) / $units}]
    if {$side eq "west"} {
      set x [expr {double([$core xMin]) / $units + 150.0}]
    } else {
      set x [expr {double([$core xMax]) / $units - $halo - $width}]
    }
    set x [expr {floor($x / 0.48) * 0.48}]
    if {$orientation eq "MX"} {
      set space [expr {$space * $scale}]
    }
    set y [expr {floor(($y + $space) / 0.42) * 0.42}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set y [expr {$y + $height}]
  }
}

set scale_y [expr {$core_height / 1464.0}]
place_column $block $macros $west_column west $halo $scale_y
place_column $block $macros $east_column east $halo $scale_y

foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# The gaps between pairs carry the east-west routes past the macro columns,
# and placement there is held to 30% to leave them room. Each pair's channel
# is held to 55%, so that it takes the macros' interface registers and
# little else, and stays under the 65% region limit once the clock tree and
# hold buffers are in.
foreach column [list $west_column $east_column] {
  set below ""
  foreach {pattern orientation space} $column {
    set box [[$block findInst [find_macro $macros $pattern]] getBBox]
    if {$below ne ""} {
      create_blockage -max_density [expr {$orientation eq "MX" ? 30 : 55}] -region [list \
        [expr {double(min([$box xMin], [$below xMin])) / $units - $halo}] \
        [expr {double([$below yMax]) / $units + $halo}] \
        [expr {double(max([$box xMax], [$below xMax])) / $units + $halo}] \
        [expr {double([$box yMin]) / $units - $halo}]]
    }
    set below $box
  }
}

# Rows under the macros and their halos are removed, and the halos are
# blocked, so that global placement keeps out of them too.
cut_rows -halo_width_x $halo -halo_width_y $halo

# The east column stands against the core's east edge, so a gap in it that
# no macro's pins face is a dead end: a cell there reaches the rest of the
# design only round the macros' west ends. In pass3 the clock tree put leaf
# buffers into such a gap, and one leaf net carried 6,234 um of wire for five
# pins. A blockage alone does not keep the detailed placer out, so the rows
# in these gaps end at the column's west halo, and a blockage keeps global
# placement out. A mirrored macro has its pins on top, an upright one below.
proc trim_rows {block x_cut y_low y_high} {
  set trimmed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y_low || [$box yMin] >= $y_high || [$box xMax] <= $x_cut} continue
    lassign [$row getOrigin] x y
    set name    [$row getName]
    set site    [$row getSite]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    set sites   [expr {($x_cut - $x) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
    }
    incr trimmed
  }
  return $trimmed
}

set core      [$block getCoreArea]
set halo_dbu  [expr {round($halo * $units)}]
set edge_low  [$core yMin]
set pins_low  0
set east_x    [$core xMax]
foreach {pattern orientation space} $east_column {
  set box [[$block findInst [find_macro $macros $pattern]] getBBox]
  set east_x [expr {min($east_x, [$box xMin] - $halo_dbu)}]
}
foreach {pattern orientation space} $east_column {
  set box [[$block findInst [find_macro $macros $pattern]] getBBox]
  set pins_high [expr {$orientation eq "R0"}]
  if {!$pins_low && !$pins_high && [$box yMin] > $edge_low} {
    set trimmed [trim_rows $block $east_x $edge_low [$box yMin]]
    create_blockage -region [list [expr {double($east_x) / $units}] [expr {double($edge_low) / $units}] \
      [expr {double([$core xMax]) / $units}] [expr {double([$box yMin]) / $units}]]
    puts [format "dead-end gap below %s: %d rows end at x %.2f um" $pattern $trimmed [expr {double($east_x) / $units}]]
  }
  set edge_low [$box yMax]
  set pins_low [expr {$orientation eq "MX"}]
}
foreach inst $macros {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {double([$box xMin]) / $units - $halo}] [expr {double([$box yMin]) / $units - $halo}] \
    [expr {double([$box xMax]) / $units + $halo}] [expr {double([$box yMax]) / $units + $halo}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] pins.tcl]

write_db $results_dir/2_1_floorplan.odb
