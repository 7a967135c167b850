# ============================================================================
# cts.tcl
# Clock trees, skew schedule and timing repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] skew_schedule.tcl]
source [file join [file dirname [info script]] buffer_chains.tcl]

read_db $results_dir/3_2_detail_place.odb
read_sdc $sdc_dir/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set clocks {core_clk axi_clk rx_word_clk tx_word_clk pix_clk}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Late arrival at the slow corner, or early arrival at the fast corner
proc arrival {pin corner} {
  set value [get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
  if {![string is double -strict $value]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc register_mean {clock corner} {
  set values {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} continue
    lappend values [arrival $pin $corner]
  }
  return [mean $values]
}

proc group_mean {pins corner} {
  return [mean [lmap pin $pins {arrival $pin $corner}]]
}

proc port_net {clock} {
  return [[[ord::get_db_block] findBTerm $clock] getNet]
}

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  return [list $x $y]
}

proc centroid {pins} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set points [lmap pin $pins {pin_location $pin}]
  set x [mean [lmap point $points {lindex $point 0}]]
  set y [mean [lmap point $points {lindex $point 1}]]
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# ----------------------------------------------------------------------------
# Scheduled sinks off the tree
# ----------------------------------------------------------------------------

set group_pins [dict create]
dict for {group entry} $skew_schedule {
  set pins {}
  foreach pattern [dict get $entry pins] {
    set found [get_pins -quiet $pattern]
    if {[llength $found] == 0} {
      error "schedule group $group: $pattern matches no pin"
    }
    lappend pins {*}$found
  }
  foreach pin $pins {
    disconnect_pin [get_nets -of_objects $pin] $pin
  }
  dict set group_pins $group $pins
}

# ----------------------------------------------------------------------------
# Clock gate copies
# ----------------------------------------------------------------------------

# A clock gate whose registers lie on both sides of a macro column gets a
# tree whose leaves run round the column. In pass3 and pass4 one leaf of the
# line buffer's capture gates carried 12.6 ns of slew on global-route wires,
# and in pass13 a gate beside u_lb1, with 30 of its 32 registers in the
# channel across it, set the latest core_clk arrival. Each gate's registers
# are divided into parts that span at most 500 um (width plus height) and in
# which no straight line between two registers crosses a macro. Every part
# but the one that the gate keeps moves to a copy of the gate placed among
# its registers, with the same clock, enable and scan enable, so that each
# part gets a tree of its own.

# Opposite sides of a macro, both within its x or y extent
proc separated {macros x0 y0 x1 y1} {
  foreach box $macros {
    lassign $box left bottom right top
    if {$x0 > $left && $x0 < $right && $x1 > $left && $x1 < $right &&
        (($y0 < $bottom && $y1 > $top) || ($y1 < $bottom && $y0 > $top))} {
      return 1
    }
    if {$y0 > $bottom && $y0 < $top && $y1 > $bottom && $y1 < $top &&
        (($x0 < $left && $x1 > $right) || ($x1 < $left && $x0 > $right))} {
      return 1
    }
  }
  return 0
}

proc line_crosses {macros x0 y0 x1 y1} {
  set dx [expr {double($x1 - $x0)}]
  set dy [expr {double($y1 - $y0)}]
  foreach box $macros {
    lassign $box left bottom right top
    set enter 0.0
    set leave 1.0
    foreach {p q} [list [expr {-$dx}] [expr {$x0 - $left}] $dx [expr {$right - $x0}] \
                        [expr {-$dy}] [expr {$y0 - $bottom}] $dy [expr {$top - $y0}]] {
      if {$p == 0} {
        if {$q <= 0} {
          set leave -1.0
          break
        }
        continue
      }
      set t [expr {$q / $p}]
      if {$p < 0} {
        set enter [expr {max($enter, $t)}]
      } else {
        set leave [expr {min($leave, $t)}]
      }
    }
    if {$enter < $leave} {
      return 1
    }
  }
  return 0
}

# Points are {iterm x y}
proc points_box {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc points_centroid {points} {
  set x [mean [lmap point $points {lindex $point 1}]]
  set y [mean [lmap point $points {lindex $point 2}]]
  return [list [expr {int($x)}] [expr {int($y)}]]
}

proc part_cut {macros points} {
  lassign [points_box $points] x0 y0 x1 y1
  set near {}
  foreach box $macros {
    lassign $box left bottom right top
    if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
      lappend near $box
    }
  }
  if {[llength $near] == 0} {
    return 0
  }
  for {set i 0} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i] iterm xi yi
    for {set j [expr {$i + 1}]} {$j < [llength $points]} {incr j} {
      lassign [lindex $points $j] iterm xj yj
      if {[line_crosses $near $xi $yi $xj $yj]} {
        return 1
      }
    }
  }
  return 0
}

# A wide part is halved along its longer side. A part that a macro cuts is
# divided at the widest gap between its registers on either axis, which is
# where the macro stands.
proc gate_parts {macros points limit} {
  if {[llength $points] < 2} {
    return [list $points]
  }
  lassign [points_box $points] x0 y0 x1 y1
  if {[llength $points] >= 4 && ($x1 - $x0) + ($y1 - $y0) > $limit} {
    set index [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
    set sorted [lsort -integer -index $index $points]
    set split [expr {[llength $sorted] / 2}]
  } elseif {[part_cut $macros $points]} {
    set widest -1
    foreach axis {1 2} {
      set sorted_axis [lsort -integer -index $axis $points]
      for {set i 1} {$i < [llength $sorted_axis]} {incr i} {
        set gap [expr {[lindex $sorted_axis $i $axis] - [lindex $sorted_axis $i-1 $axis]}]
        if {$gap > $widest} {
          set widest $gap
          set sorted $sorted_axis
          set split $i
        }
      }
    }
  } else {
    return [list $points]
  }
  return [concat [gate_parts $macros [lrange $sorted 0 $split-1] $limit] \
                 [gate_parts $macros [lrange $sorted $split end] $limit]]
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set gates {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $gate_master} {
    lappend gates $inst
  }
}
set gate_copies 0
set gates_moved 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set points {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points [list $iterm $x $y]
    }
  }
  if {[llength $points] == 0} continue
  set parts [gate_parts $macro_boxes $points [expr {500 * $units}]]

  # The gate keeps the nearest part that it reaches without crossing a
  # macro. Where it reaches none, it moves to the nearest part.
  lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
  set keep ""
  set keep_reached 0
  set best 1e18
  for {set index 0} {$index < [llength $parts]} {incr index} {
    set part [lindex $parts $index]
    lassign [points_centroid $part] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    set reached 1
    foreach point $part {
      if {[line_crosses $macro_boxes $gate_x $gate_y {*}[lrange $point 1 2]]} {
        set reached 0
        break
      }
    }
    if {$reached > $keep_reached || ($reached == $keep_reached && $distance < $best)} {
      set keep $index
      set keep_reached $reached
      set best $distance
    }
  }
  if {!$keep_reached} {
    lassign [points_centroid [lindex $parts $keep]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr gates_moved
  }
  if {[llength $parts] == 1} {
    if {!$keep_reached} {
      puts "clock gate [$gate getName]: moved among its [llength $points] registers"
    }
    continue
  }

  for {set index 0} {$index < [llength $parts]} {incr index} {
    if {$index == $keep} continue
    set part [lindex $parts $index]
    set copy [odb::dbInst_create $block $gate_master [$gate getName]_copy_$index]
    set net [odb::dbNet_create $block [$output getName]_copy_$index]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach point $part {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[points_centroid $part]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
  puts [format "clock gate %s: %d registers in %d parts%s" [$gate getName] [llength $points] \
    [llength $parts] [expr {$keep_reached ? "" : ", gate moved"}]]
}
puts "clock gate copies: $gate_copies, gates moved: $gates_moved"
if {$gate_copies + $gates_moved > 0} {
  detailed_placement
  global_connect
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the clock nets too, so clusters hold at
# most 8 sinks. Trunk repeaters stand 400 um apart: a buf_16 drives that
# length in about 0.13 ns, against the same delay for every 100 um at the
# closer spacing, which took core_clk insertion from 3.93 to 2.77 ns.
#
# The tree builder's default rule of double spacing on each tree's root net
# (1,297 nets in pass4c, the root of every gated tree among them) could not
# be met through the crowded middle of the core: global routing took
# pix_clk's root net 5.9 mm round for 1.4 mm (216 guides, a 4.6 ns edge),
# and hold repair on those wires put up to 15 delay cells into pix_clk's
# register paths, which then missed setup by 3.5 ns once routed. The trees
# are built without the rule.
#
# The clock gates and their copies, over 300 on core_clk, are clustered
# like the registers, eight within 300 um. At the tree builder's default of
# four within 1.6 mm the tree above them ran six levels deep.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_16 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 300 \
  -distance_between_buffers 400 -repair_clock_nets -apply_ndr none

# ----------------------------------------------------------------------------
# Tree loads behind macros
# ----------------------------------------------------------------------------

# The tree builder places its branch points as if wires crossed the macros,
# and one that falls on a macro is legalized to the nearest row. In pass4c
# and pass5 the level-7 buffers of core_clk that serve the channel between
# u_lb0 and u_lb1 stood above u_lb2, and the router took each of their nets
# 5.7 to 7.4 mm round the column (0.9 to 3.3 ns edges at the leaf buffers).
# A buffer among the far loads, fed across the macro, only moved that wire
# (4.2 ns in pass4f). The loads that a macro separates from their driver now
# move to a copy of the driver placed at the mouth of their channel: the
# point beside the macros that reaches the feeding net and every far load
# without crossing one, nearest to both. The copy hangs on the driver's own
# input net, so the loads keep their number of tree levels; where that
# net's driver can't reach the mouth, it hangs on the driver's output. On
# pass4c's placement eight such copies hung on two buf_8 nets, whose 1.1 mm
# wires to the mouth each then read 0.72 ns of slew: where one net feeds
# several copies, a buf_16 at the mouth takes the long wire for all.
proc inside_macro {macros x y} {
  foreach box $macros {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

proc on_row {rows x y} {
  foreach box $rows {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc reaches {macros x0 y0 points} {
  foreach point $points {
    if {[separated $macros $x0 $y0 {*}$point]} {
      return 0
    }
  }
  return 1
}

# Candidate mouths: the far loads' centroid, and that point moved to just
# outside each side of each macro
proc mouth {macros core source_x source_y loads} {
  global row_boxes
  set gap [expr {15 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $loads {lindex $point 0}]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $loads {lindex $point 1}]] / [llength $loads]}]
  set candidates [list [list $x $y]]
  foreach box $macros {
    lassign $box left bottom right top
    lappend candidates [list [expr {$left - $gap}] $y] [list [expr {$right + $gap}] $y] \
      [list $x [expr {$bottom - $gap}]] [list $x [expr {$top + $gap}]]
  }
  lassign $core core_left core_bottom core_right core_top
  set best ""
  set best_cost 1e18
  foreach point $candidates {
    lassign $point cx cy
    if {$cx < $core_left || $cx > $core_right || $cy < $core_bottom || $cy > $core_top} continue
    if {[inside_macro $macros $cx $cy] || ![on_row $row_boxes $cx $cy]} continue
    if {[separated $macros $source_x $source_y $cx $cy]} continue
    if {![reaches $macros $cx $cy $loads]} continue
    set reach 0
    foreach load $loads {
      lassign $load lx ly
      set reach [expr {max($reach, abs($lx - $cx) + abs($ly - $cy))}]
    }
    set cost [expr {abs($source_x - $cx) + abs($source_y - $cy) + $reach}]
    if {$cost < $best_cost} {
      set best $point
      set best_cost $cost
    }
  }
  return $best
}

# The tree builder moves clock gates towards their registers without
# legalizing them (u_write_data.g_group[1]'s gate stood in the rowless
# channel between u_lb1 and u_lb2 on pass4c's placement), so the tree is
# legalized before the loads are judged.
detailed_placement

# Candidates stand on rows: the channel between u_lb1 and u_lb2 has none
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core_box [$block getCoreArea]
set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
set buf16 [[ord::get_db] findMaster sg13g2_buf_16]
set tree_buffers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  lappend tree_buffers $inst
}

# Tree nets above a net: the driver's input net, then on up, through buffers
proc net_ancestors {net} {
  set found {}
  while 1 {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} break
    lappend found $net
  }
  return $found
}

# Far loads of each tree buffer, grouped by the net that will feed them
set channel_delay_per_um 0.00044
set channel_buffer_delay 0.14
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set feeds [dict create]
foreach inst $tree_buffers {
  set output [$inst findITerm X]
  set net [$output getNet]
  lassign [$output getAvgXY] found driver_x driver_y
  set far {}
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {$found && [separated $macro_boxes $driver_x $driver_y $x $y]} {
      lappend far $iterm
      lappend points [list $x $y]
    }
  }
  if {[llength $far] == 0} continue
  set input_net [[$inst findITerm A] getNet]
  set feed $net

  # The copy hangs on the driver's input net or a net above it, whichever
  # brings the copy's output nearest the driver's own, at 0.44 ps per um of
  # repeated wire to the mouth and 0.14 ns for the copy. On its output the
  # copy adds a level and its repeaters after the tree was balanced: in
  # pass14's placement with the gate copies, the registers beside the rate
  # models came 0.35 to 0.48 ns after the mean (2.845 ns) behind two such
  # copies, each hung one level low because its input net was full.
  # A net takes a copy only within the fanout limit of 8. In pass9 a
  # tx_word_clk copy took clkbuf_1_0_0_tx_word_clk to nine loads, the one
  # fanout miss of its sign-off run.
  set target [arrival [get_pins [$inst getName]/X] slow]
  set best_error [expr {$channel_buffer_delay + $channel_delay_per_um *
                        [tcl::mathfunc::max {*}[lmap point $points {
                          expr {(abs([lindex $point 0] - $driver_x) + abs([lindex $point 1] - $driver_y)) / double($units)}
                        }]]}]
  foreach candidate [lrange [concat [list $input_net] [net_ancestors $input_net]] 0 2] {
    set source [net_driver $candidate]
    if {$source eq ""} continue
    set loads [llength [lsearch -all [lmap iterm [$candidate getITerms] {$iterm isInputSignal}] 1]]
    if {[dict exists $feeds [$candidate getName]]} {
      incr loads [llength [dict get $feeds [$candidate getName]]]
    }
    if {$loads >= 8} continue
    lassign [$source getAvgXY] found source_x source_y
    set location [mouth $macro_boxes $core $source_x $source_y $points]
    if {$location eq ""} continue
    set distance [expr {(abs([lindex $location 0] - $source_x) + abs([lindex $location 1] - $source_y)) / double($units)}]
    set source_pin [get_pins [[$source getInst] getName]/[[$source getMTerm] getName]]
    set estimate [expr {[arrival $source_pin slow] + $channel_delay_per_um * $distance + $channel_buffer_delay}]
    if {abs($estimate - $target) < $best_error} {
      set feed $candidate
      set best_error [expr {abs($estimate - $target)}]
    }
  }
  dict lappend feeds [$feed getName] [list $inst $far $points]
}

# A copy of the driver takes each driver's far loads. Where one net feeds
# several copies, one buf_16 at the mouth carries the long wire for all of
# them and the copies stand among their own loads, so the feeding net gets
# one long wire, not one for each copy.
# A feed longer than 400 um reaches its mouth through buf_16 repeaters at
# most 300 um apart, laid along the L-shaped path that crosses no macro. On
# pass4c's placement the router took the single 1.1 mm wire from the level-3
# net to the c01 mouth buffer 6.8 mm round the crowded strip west of the
# line buffers (3.27 ns edge); short nets have less room to wander.
proc segment_crosses {macros x0 y0 x1 y1} {
  foreach box $macros {
    lassign $box left bottom right top
    if {$y0 == $y1 && $y0 > $bottom && $y0 < $top &&
        max($x0, $x1) > $left && min($x0, $x1) < $right} {
      return 1
    }
    if {$x0 == $x1 && $x0 > $left && $x0 < $right &&
        max($y0, $y1) > $bottom && min($y0, $y1) < $top} {
      return 1
    }
  }
  return 0
}

proc connect_far {block macros iterm location feed name} {
  global row_boxes
  set units [$block getDbUnitsPerMicron]
  lassign [[net_driver $feed] getAvgXY] found source_x source_y
  lassign $location target_x target_y
  set source_x [expr {int($source_x)}]
  set source_y [expr {int($source_y)}]
  set target_x [expr {int($target_x)}]
  set target_y [expr {int($target_y)}]
  set length [expr {abs($target_x - $source_x) + abs($target_y - $source_y)}]
  if {$length <= 400 * $units} {
    $iterm connect $feed
    return 0
  }
  set corner [list $target_x $source_y]
  if {[segment_crosses $macros $source_x $source_y {*}$corner] ||
      [segment_crosses $macros {*}$corner $target_x $target_y]} {
    set corner [list $source_x $target_y]
  }
  set legs [list [list $source_x $source_y {*}$corner] [list {*}$corner $target_x $target_y]]
  set count [expr {int(ceil(double($length) / (300 * $units))) - 1}]
  set step [expr {double($length) / ($count + 1)}]
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$index * $step}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1
      set leg_length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$along <= $leg_length} {
        set fraction [expr {$leg_length > 0 ? $along / $leg_length : 0}]
        set x [expr {$x0 + ($x1 - $x0) * $fraction}]
        set y [expr {$y0 + ($y1 - $y0) * $fraction}]
        if {![inside_macro $macros $x $y] && [on_row $row_boxes $x $y]} {
          lappend points [list $x $y]
        }
        break
      }
      set along [expr {$along - $leg_length}]
    }
  }
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set net $feed
  set index 0
  foreach point $points {
    set repeater [odb::dbInst_create $block $master ${name}_repeat_$index]
    set repeated [odb::dbNet_create $block ${name}_repeat_$index]
    $repeated setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $repeated
    lassign $point x y
    $repeater setLocation [expr {int($x)}] [expr {int($y)}]
    $repeater setPlacementStatus PLACED
    set net $repeated
    incr index
  }
  $iterm connect $net
  return $index
}

proc copy_driver {block inst far master location feed} {
  global macro_boxes
  set net [[$inst findITerm X] getNet]
  set copy [odb::dbInst_create $block $master [$inst getName]_mouth]
  set copy_net [odb::dbNet_create $block [$net getName]_mouth]
  $copy_net setSigType CLOCK
  set repeats [connect_far $block $macro_boxes [$copy findITerm A] $location $feed [$inst getName]_mouth]
  if {$repeats > 0} {
    puts "  [$inst getName]_mouth: $repeats repeaters on its feed"
  }
  [$copy findITerm X] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  lassign $location x y
  $copy setLocation [expr {int($x)}] [expr {int($y)}]
  $copy setPlacementStatus PLACED
  return $copy
}

set behind 0
# Copies of several drivers whose far loads share one channel share one
# feed. In pass11 the eleven level-7 buffers of core_clk that serve the
# channel between u_lb0 and u_lb1 each got a copy at the channel's west
# mouth, each fed from its own level-4 net through buf_16 repeaters laid
# along one path round u_lb2 and u_lb1, and those registers arrived 0.3 ns
# after the rest of the tree (2.90 ns against 2.60 on global-route wires).
# Such a cluster now gets one repeated feed to buffers at the mouth, tapped
# from the tree net whose estimated arrival there, with the run on to the
# copies, matches the drivers' own input arrival; the copies stand among
# their loads. A lone copy takes the same kind of feed where a tree net
# above its own comes 0.1 ns nearer that arrival.

# Repeated line from a net's driver to a point; returns the net at the point
proc repeated_line {block macros location feed name} {
  set probe [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] ${name}_probe]
  connect_far $block $macros [$probe findITerm A] $location $feed $name
  set net [[$probe findITerm A] getNet]
  odb::dbInst_destroy $probe
  return $net
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Single-copy feeds, each with its own mouth
set singles {}
dict for {feed_name entries} $feeds {
  if {[llength $entries] != 1} continue
  lassign [lindex $entries 0] inst far points
  set feed [$block findNet $feed_name]
  lassign [[net_driver $feed] getAvgXY] found source_x source_y
  set location [mouth $macro_boxes $core $source_x $source_y $points]
  if {$location eq ""} continue
  lappend singles [list $feed_name $location [arrival [get_pins [$inst getName]/A] slow]]
}

# Clusters of mouths within 100 um of each other whose drivers' input
# arrivals lie within 0.15 ns, so that copies of one tree level share a feed
set clusters {}
foreach single $singles {
  lassign $single feed_name location target
  set placed 0
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    set cluster [lindex $clusters $index]
    lassign [lindex $cluster 0 1] x y
    if {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1]) <= 100 * $units &&
        abs($target - [lindex $cluster 0 2]) <= 0.15} {
      lset clusters $index [linsert $cluster end $single]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend clusters [list $single]
  }
}

set channel_trunks 0
set channel_count 0
foreach cluster $clusters {
  set names [lmap single $cluster {lindex $single 0}]

  # Common ancestors of the feeds, nearest first
  set common [lmap net [net_ancestors [$block findNet [lindex $names 0]]] {$net getName}]
  set common [linsert $common 0 [lindex $names 0]]
  foreach feed_name [lrange $names 1 end] {
    set own [lmap net [net_ancestors [$block findNet $feed_name]] {$net getName}]
    set own [linsert $own 0 $feed_name]
    set kept {}
    foreach name $common {
      if {[lsearch -exact $own $name] >= 0} {
        lappend kept $name
      }
    }
    set common $kept
  }
  if {[llength $common] == 0} {
    puts "clock channel at ([expr {[lindex $cluster 0 1 0] / $units}], [expr {[lindex $cluster 0 1 1] / $units}]): feeds share no tree net"
    continue
  }

  # The copies' drivers' input arrival is the target
  set x [mean [lmap single $cluster {lindex $single 1 0}]]
  set y [mean [lmap single $cluster {lindex $single 1 1}]]
  set point [list [expr {int($x)}] [expr {int($y)}]]
  if {[inside_macro $macro_boxes {*}$point] || ![on_row $row_boxes {*}$point]} {
    set point [lmap value [lindex $cluster 0 1] {expr {int($value)}}]
  }
  set target [mean [lmap single $cluster {lindex $single 2}]]

  # Each copy stands among its loads where the mouth reaches them; the mean
  # run from the mouth to the copies counts into the estimate
  set locations [dict create]
  set inner 0.0
  foreach feed_name $names {
    lassign [lindex [dict get $feeds $feed_name] 0] inst far points
    set x [mean [lmap p $points {lindex $p 0}]]
    set y [mean [lmap p $points {lindex $p 1}]]
    set location [list $x $y]
    if {[inside_macro $macro_boxes $x $y] || ![on_row $row_boxes $x $y]
        || [separated $macro_boxes {*}$point $x $y]
        || ![reaches $macro_boxes $x $y $points]} {
      set location $point
    }
    dict set locations $feed_name $location
    set inner [expr {$inner + (abs([lindex $location 0] - [lindex $point 0]) +
                               abs([lindex $location 1] - [lindex $point 1])) / double($units)}]
  }
  set inner [expr {$inner / [llength $names]}]

  set best ""
  set best_error 1e9
  foreach name $common {
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$driver eq ""} continue
    if {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]] >= 8} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    if {[separated $macro_boxes $driver_x $driver_y {*}$point]} continue
    set distance [expr {(abs($driver_x - [lindex $point 0]) + abs($driver_y - [lindex $point 1])) / double($units)}]
    set estimate [expr {[arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow] +
                        $channel_delay_per_um * ($distance + $inner) + $channel_buffer_delay}]
    if {abs($estimate - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($estimate - $target)}]
      set best_estimate $estimate
    }
  }
  if {$best eq ""} {
    puts "clock channel at ([expr {[lindex $cluster 0 1 0] / $units}], [expr {[lindex $cluster 0 1 1] / $units}]): no tree net reaches the mouth"
    continue
  }
  # A lone copy keeps the plain copy below unless the shared kind of feed
  # comes 0.1 ns nearer its target than the plain copy's own feed
  if {[llength $cluster] == 1} {
    set own [$block findNet [lindex $names 0]]
    lassign [[net_driver $own] getAvgXY] found own_x own_y
    set distance [expr {(abs($own_x - [lindex $point 0]) + abs($own_y - [lindex $point 1])) / double($units)}]
    set own_driver [net_driver $own]
    set plain [expr {[arrival [get_pins [[$own_driver getInst] getName]/[[$own_driver getMTerm] getName]] slow] +
                     $channel_delay_per_um * ($distance + $inner)}]
    if {$best_error + 0.1 > abs($plain - $target)} continue
  }

  # One repeated line to the mouth, and up to eight copies a mouth buffer
  set line [repeated_line $block $macro_boxes $point $best clock_channel_${channel_count}]
  set chunk {}
  set chunks {}
  foreach name $names {
    lappend chunk $name
    if {[llength $chunk] == 8} {
      lappend chunks $chunk
      set chunk {}
    }
  }
  if {[llength $chunk] > 0} {
    lappend chunks $chunk
  }
  set index 0
  foreach chunk $chunks {
    set trunk [odb::dbInst_create $block $buf16 clock_channel_${channel_count}_$index]
    set trunk_net [odb::dbNet_create $block clock_channel_${channel_count}_$index]
    $trunk_net setSigType CLOCK
    [$trunk findITerm A] connect $line
    [$trunk findITerm X] connect $trunk_net
    $trunk setLocation {*}$point
    $trunk setPlacementStatus PLACED
    incr index
    incr channel_trunks
    foreach feed_name $chunk {
      lassign [lindex [dict get $feeds $feed_name] 0] inst far points
      set location [dict get $locations $feed_name]
      set copy [copy_driver $block $inst $far [$inst getMaster] $location $trunk_net]
      lassign [$copy getLocation] copy_x copy_y
      incr behind
      puts [format "clock net %s: %d loads behind a macro to %s at (%.0f, %.0f), channel feed" \
        [[[$inst findITerm X] getNet] getName] [llength $far] [$copy getName] \
        [expr {$copy_x / $units}] [expr {$copy_y / $units}]]
      dict unset feeds $feed_name
    }
  }
  incr channel_count
  puts [format "clock channel at (%.0f, %.0f): %d copies on %s, %d mouth buffers, estimate %.3f ns against %.3f" \
    [expr {[lindex $point 0] / $units}] [expr {[lindex $point 1] / $units}] [llength $names] \
    [$best getName] $index $best_estimate $target]
}
puts "clock channels with a shared feed: $channel_trunks mouth buffers"

set trunks 0
set mouth_buffers [dict create]
dict for {feed_name entries} $feeds {
  set feed [$block findNet $feed_name]
  lassign [[net_driver $feed] getAvgXY] found source_x source_y
  set all_points [concat {*}[lmap entry $entries {lindex $entry 2}]]
  set trunk_point ""
  if {[llength $entries] > 1} {
    set trunk_point [mouth $macro_boxes $core $source_x $source_y $all_points]
  }
  if {$trunk_point ne ""} {
    # The mouth buffer adds a level, so it hangs on the input net of the
    # feeding net's driver where that one is a tree buffer and reaches the
    # mouth: the far loads then keep their number of levels. A clock gate's
    # output is passed over, since the gate is too weak for the long wire.
    set trunk_feed $feed
    set feed_driver [[net_driver $feed] getInst]
    if {[string match sg13g2_buf_* [[$feed_driver getMaster] getName]]} {
      set upper [[$feed_driver findITerm A] getNet]
      set upper_source [net_driver $upper]
      if {$upper_source ne "" && [string match sg13g2_buf_* [[[$upper_source getInst] getMaster] getName]]} {
        lassign [$upper_source getAvgXY] found upper_x upper_y
        if {![separated $macro_boxes $upper_x $upper_y {*}$trunk_point]} {
          set trunk_feed $upper
        }
      }
    }

    # Copies from several nets of one feed share a mouth buffer that stands
    # within 100 um, up to the fanout limit of 8
    set repeats 0
    set trunk ""
    if {[dict exists $mouth_buffers [$trunk_feed getName]]} {
      lassign [dict get $mouth_buffers [$trunk_feed getName]] other other_point
      set other_net [[$other findITerm X] getNet]
      set distance [expr {abs([lindex $other_point 0] - [lindex $trunk_point 0]) +
                          abs([lindex $other_point 1] - [lindex $trunk_point 1])}]
      if {$distance <= 100 * $units && [llength [$other_net getITerms]] - 1 + [llength $entries] <= 8} {
        set trunk $other
        set trunk_net $other_net
        set trunk_point $other_point
      }
    }
    if {$trunk eq ""} {
      set trunk [odb::dbInst_create $block $buf16 ${feed_name}_trunk]
      set trunk_net [odb::dbNet_create $block ${feed_name}_trunk]
      $trunk_net setSigType CLOCK
      set repeats [connect_far $block $macro_boxes [$trunk findITerm A] $trunk_point $trunk_feed \
        ${feed_name}_trunk]
      [$trunk findITerm X] connect $trunk_net
      lassign $trunk_point x y
      $trunk setLocation [expr {int($x)}] [expr {int($y)}]
      $trunk setPlacementStatus PLACED
      dict set mouth_buffers [$trunk_feed getName] [list $trunk $trunk_point]
      incr trunks
    }
    lassign $trunk_point x y
    puts [format "clock net %s: mouth buffer %s at (%.0f, %.0f) on %s for %d copies, %d repeaters" \
      $feed_name [$trunk getName] [expr {$x / $units}] [expr {$y / $units}] [$trunk_feed getName] \
      [llength $entries] $repeats]
  }
  foreach entry $entries {
    lassign $entry inst far points
    set net_name [[[$inst findITerm X] getNet] getName]
    if {$trunk_point ne ""} {
      # Among its loads, where the mouth reaches that point
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      set location [list $x $y]
      if {[inside_macro $macro_boxes $x $y] || ![on_row $row_boxes $x $y]
          || [separated $macro_boxes {*}$trunk_point $x $y]
          || ![reaches $macro_boxes $x $y $points]} {
        set location $trunk_point
      }
      set copy [copy_driver $block $inst $far [$inst getMaster] $location $trunk_net]
    } else {
      set output_feed [expr {$feed_name eq $net_name}]
      if {$output_feed} {
        lassign [[$inst findITerm X] getAvgXY] found source_x source_y
      }
      set location [mouth $macro_boxes $core $source_x $source_y $points]
      if {$location eq ""} {
        puts "clock net $net_name: [llength $far] loads behind a macro, no mouth found"
        continue
      }
      set copy [copy_driver $block $inst $far [expr {$output_feed ? $buf16 : [$inst getMaster]}] \
        $location $feed]
    }
    lassign [$copy getLocation] x y
    incr behind
    puts [format "clock net %s: %d loads behind a macro to %s at (%.0f, %.0f)" $net_name \
      [llength $far] [$copy getName] [expr {$x / $units}] [expr {$y / $units}]]
  }
}
puts "clock nets with loads behind a macro: $behind, mouth buffers: $trunks"
if {$behind > 0} {
  detailed_placement
  global_connect
}

# Each clock port drives one strong buffer at its pin, added after the tree
# because the tree builder skips a net that has a buffer already. The wire
# from it to the tree's root, up to a millimetre, gets repeaters at the
# resizer's own spacing. A 300 um spacing put 174 repeaters into the tree.
# The channel feeds estimated the trees' parasitics before the tree was
# edited, so they are estimated again first (else EST-0104).
estimate_parasitics -placement
foreach clock $clocks {
  set bterm [$block findBTerm $clock]
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [[$bterm getNet] getName]] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name ${clock}_port -net_name ${clock}_port
}
repair_clock_nets

set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
estimate_parasitics -placement

set tree_roots [dict create]
foreach clock $clocks {
  dict set tree_roots $clock [lmap iterm [[port_net $clock] getITerms] {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
}


# ----------------------------------------------------------------------------
# Scheduled groups
# ----------------------------------------------------------------------------

# Buffer nets of a clock's tree, from its port down to the first sink that
# is not a buffer
proc tree_nets {clock} {
  set found {}
  set pending [list [port_net $clock]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      if {[string match *schedule_* [$inst getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $found
}

# Each group hangs on the tree net that reaches its buffer earliest, taking
# about 0.8 ps per um of wire to the group, or 0.6 ps per um for a repeated
# launch, repeaters included (line_buffer_y_co: 0.87 ns over 1,422 um on
# pass14's placement). Nets already at the fanout limit are passed over.
set group_inputs [dict create]
dict for {group entry} $skew_schedule {
  set clock [dict get $entry clock]
  set pins [dict get $group_pins $group]
  lassign [centroid $pins] x y
  set repeated [expr {[dict exists $entry launch] && [dict get $entry launch] eq "repeated"}]
  set per_um [expr {$repeated ? 0.0006 : 0.0008}]
  set best ""
  set best_estimate 1e9
  foreach net [tree_nets $clock] {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]
    if {[llength $loads] + [llength [$net getBTerms]] >= 8} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {$driver eq ""} continue
    lassign [centroid [list $driver]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set estimate [expr {[arrival $driver slow] + $per_um * $distance}]
    if {$estimate < $best_estimate} {
      set best $net
      set best_estimate $estimate
      set best_distance $distance
      set best_location [list $driver_x $driver_y]
    }
  }
  if {$best eq ""} {
    error "schedule group $group finds no tap on the $clock tree"
  }
  foreach pin $pins {
    connect_pin [get_nets [$best getName]] $pin
  }
  estimate_parasitics -placement
  set driver [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
    -buffer_name schedule_${group} -net_name schedule_${group}]
  set input [get_pins [get_full_name $driver]/A]

  # A group far from its tap gets a second buffer at the tap, so the long
  # wire has a strong driver and a clean slew.
  set repeats 0
  if {$best_distance > 300} {
    set launch [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list $input] \
      -location $best_location -buffer_name schedule_${group}_launch -net_name schedule_${group}_launch]

    # A launch wire marked repeated gets buf_16 repeaters at most 300 um
    # apart. The router's choice of layers for the 1.4 mm line_buffer_y_co
    # wire moved that group between 0.85 and 1.07 ns at global route, where
    # repeated segments keep to the tree stage's estimate within 10 ps.
    if {$repeated} {
      set group_input [sta::sta_to_db_pin $input]
      set launch_net [$group_input getNet]
      lassign [$group_input getAvgXY] found input_x input_y
      $group_input disconnect
      set repeats [connect_far $block $macro_boxes $group_input [list $input_x $input_y] $launch_net \
        schedule_${group}_launch]
    }
    set input [get_pins [get_full_name $launch]/A]
  }
  dict set group_inputs $group $input
  puts [format "schedule %-20s tap %s, %.0f um, %d launch repeaters" $group [$best getName] \
    $best_distance $repeats]
}
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# axi_clk against core_clk
# ----------------------------------------------------------------------------

# The 2:1 paths between the two domains need no hold buffers while their mean
# register arrivals agree. The trees are compared once the scheduled groups
# hang on them and are legalized, since those moved the means by 0.3 ns, and
# before the groups' delay cells, which the root pads would shift. The
# earlier tree gets buffers at its root, since buffers track the other tree
# over corners better than delay cells do.
proc balance_gap {} {
  set slow [expr {[register_mean core_clk slow] - [register_mean axi_clk slow]}]
  set fast [expr {[register_mean core_clk fast] - [register_mean axi_clk fast]}]
  return [list $slow $fast]
}

# Cell delay scales more between corners than wire delay, so each pad is kept
# only while it narrows the larger of the two gaps.
set pad_count 0
set gaps [balance_gap]
while {$pad_count < 40} {
  lassign $gaps slow_gap fast_gap
  puts [format "core_clk less axi_clk  slow %.3f  fast %.3f ns" $slow_gap $fast_gap]
  set early [expr {$slow_gap + $fast_gap > 0 ? "axi_clk" : "core_clk"}]
  set roots [dict get $tree_roots $early]
  lassign [centroid $roots] x y
  incr pad_count
  set pad [insert_buffer -buffer_cell [expr {abs($slow_gap) > 0.2 ? "sg13g2_buf_2" : "sg13g2_buf_1"}] \
    -load_pins $roots -location [list $x $y] \
    -buffer_name clock_pad -net_name clock_pad]
  estimate_parasitics -placement
  set padded [balance_gap]
  set before [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
  set after  [tcl::mathfunc::max {*}[lmap gap $padded {expr {abs($gap)}}]]
  if {$after >= $before} {
    # An empty argument would strip every buffer, the clock trees too
    remove_buffers [get_cells [get_full_name $pad]]
    estimate_parasitics -placement
    break
  }
  set gaps $padded
}

puts [format "core_clk less axi_clk  slow %.3f  fast %.3f ns" {*}[balance_gap]]

# ----------------------------------------------------------------------------
# Scheduled group delays
# ----------------------------------------------------------------------------

# Delay cells go ahead of each group's first buffer, at the tap, until the
# next one would pass the target. A weak cell ahead of a buf_16 launch gives
# more than its step (a buf_1 took rate_model from 1.35 to 1.54 ns on
# pass14's placement), so a cell that takes a group more than 0.05 ns past
# its target comes out again.
set delay_cells {
  sg13g2_dlygate4sd3_1 0.60
  sg13g2_dlygate4sd1_1 0.30
  sg13g2_buf_2         0.12
  sg13g2_buf_1         0.08
}
dict for {group entry} $skew_schedule {
  set pins [dict get $group_pins $group]
  set target [dict get $entry target]
  set index 0
  dict for {cell step} $delay_cells {
    while {[group_mean $pins slow] + $step <= $target + 0.03} {
      set input [dict get $group_inputs $group]
      lassign [centroid [list $input]] x y
      set delay [insert_buffer -buffer_cell $cell -load_pins [list $input] -location [list $x $y] \
        -buffer_name schedule_${group}_delay -net_name schedule_${group}_delay]
      estimate_parasitics -placement
      if {[group_mean $pins slow] > $target + 0.05} {
        remove_buffers [get_cells [get_full_name $delay]]
        estimate_parasitics -placement
        break
      }
      incr index
    }
  }
  puts [format "schedule %-20s target %.3f  arrival %.3f ns  %d delay cells" \
    $group $target [group_mean $pins slow] $index]
}

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup repair leaves out buffer removal, which stalled for over 15 minutes
# on this netlist at placement, and is capped as there, because the decoder
# paths that miss by whole nanoseconds need RTL changes, not more moves.
repair_timing -setup -sequence "sizeup,swap,buffer" -repair_tns 100 -max_iterations 3000
remove_buffer_chains "tree stage"
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20

# Scan shift paths get their own hold repair under the shift constraints
read_sdc $sdc_dir/shift.sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20

read_sdc $sdc_dir/func.sdc
estimate_parasitics -placement
repair_timing -setup -sequence "sizeup,swap,buffer" -repair_tns 100 -max_iterations 3000
remove_buffer_chains "tree stage, second round"
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20

detailed_placement
check_placement

# Tree, delay and hold buffers join the supply nets
global_connect

write_db $results_dir/4_1_cts.odb
