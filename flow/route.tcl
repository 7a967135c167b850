# ============================================================================
# route.tcl
# Global route, repair on routed wires, antenna repair on the guides
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1

proc report_stage {label} {
  puts "== $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}

# Timing repair under one mode's constraints, with the wires that global
# routing drew. Clock nets are left alone: their buffers are the tree's.
# Rebuffer chains are not removed at this stage. In pass9 their removal
# stopped with signal 11 in GlobalRouter::removeNet on nets that the repair
# had just made, and in the trial for pass10 it stopped there again after
# those nets had been legalized and rerouted.
proc repair_mode {mode checks} {
  global sdc_dir
  read_sdc $sdc_dir/$mode.sdc
  estimate_parasitics -global_routing
  if {"setup" in $checks} {
    repair_timing -setup -sequence "sizeup,swap,buffer" -repair_tns 100 -max_iterations 1500
  }
  if {"hold" in $checks} {
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
  }
}

# Clock leaves whose register pins see a slow edge: a weak driver is sized
# up, and a buf_16 that still cannot drive its wire gets a second buf_16
# beside the far pins. The sign-off bar is 150 ps at typical, and the same
# figure serves at slow, because on a long leaf the wire sets the edge and
# changes little between corners (0.70 ns at slow against 0.64 ns at typical
# in run pass1).
#
# Before global routing the edits go straight to the database, since the
# resizer's own commands stop on parasitics that the previous edit left
# stale. After it, the buffer goes in by insert_buffer, whose nets the
# router knows: a buffer made straight in the database there stopped the
# next legalization with signal 11 in the router's dirty-net callback
# (attempt pass4e).
# Late pins of one net, in clusters that span at most 100 um (width plus
# height). A net can reach pins far apart: in pass13 one pix_clk leaf fed the
# pixel FIFO's synchronizers and registers 1,100 um south-west of them, and
# three buf_16 in turn, each at the centroid of both, left 0.21 ns edges at
# the synchronizers. Each cluster now gets its own buffer, and a net whose
# pins are split at the widest gap between them on either axis.
proc leaf_clusters {points limit} {
  if {[llength $points] < 2} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $limit} {
    return [list $points]
  }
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
  return [concat [leaf_clusters [lrange $sorted 0 $split-1] $limit] \
                 [leaf_clusters [lrange $sorted $split end] $limit]]
}

proc repair_clock_leaves {limit {routed 0}} {
  set late [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $limit} {
      dict lappend late [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }

  set block  [ord::get_db_block]
  set units  [$block getDbUnitsPerMicron]
  set strong [[ord::get_db] findMaster sg13g2_buf_16]
  dict for {net pins} $late {
    set output [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"]
    if {[llength $output] != 1} continue
    set driver [sta::sta_to_db_inst [get_cells -of_objects $output]]
    set master [[$driver getMaster] getName]
    if {$master in {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}} {
      $driver swapMaster $strong
      puts "clock leaf $net: $master sized to sg13g2_buf_16"
      continue
    }

    set points {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      lappend points [list $pin $pin_x $pin_y]
    }
    # Where the pins fall apart, the cluster nearest the driver stays on its
    # net, which the others' wires no longer load, and is judged again in
    # the next round.
    set feed [[sta::sta_to_db_pin $output] getNet]
    lassign [[sta::sta_to_db_pin $output] getAvgXY] found driver_x driver_y
    set clusters {}
    foreach cluster [leaf_clusters $points [expr {100 * $units}]] {
      set x [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / [llength $cluster]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 2}]] / [llength $cluster]}]
      lappend clusters [list $cluster $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    if {[llength $clusters] > 1} {
      set clusters [lrange [lsort -real -index 3 $clusters] 1 end]
    }
    foreach entry $clusters {
      lassign $entry cluster x y
      set cluster_pins [lmap point $cluster {lindex $point 0}]
      set index 0
      while {[$block findInst clock_leaf_$index] ne "NULL"} {
        incr index
      }
      if {$routed} {
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $cluster_pins \
          -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
          -buffer_name clock_leaf_$index -net_name clock_leaf_${index}_net
        puts [format "clock leaf %s: %d pins behind clock_leaf_%d at (%.0f, %.0f)" $net \
          [llength $cluster_pins] $index [expr {$x / $units}] [expr {$y / $units}]]
        continue
      }
      set buffer [odb::dbInst_create $block $strong clock_leaf_$index]
      set leaf [odb::dbNet_create $block clock_leaf_${index}_net]
      $leaf setSigType CLOCK
      foreach pin $cluster_pins {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $leaf
      }
      [$buffer findITerm A] connect $feed
      [$buffer findITerm X] connect $leaf
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      puts [format "clock leaf %s: %d pins behind clock_leaf_%d at (%.0f, %.0f)" $net \
        [llength $cluster_pins] $index [expr {$x / $units}] [expr {$y / $units}]]
    }
  }
  return [dict size $late]
}

# New or resized cells are legalized, and only the nets that they moved are
# routed again. The incremental router stops on any overflow left by the
# first route unless congestion is allowed, so it is allowed here too.
proc legalize_and_reroute {label} {
  global reports_dir
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/5_1_congestion_$label.rpt
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

read_db $results_dir/4_1_cts.odb
read_sdc $sdc_dir/func.sdc
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Signals stay on Metal2 to Metal5. Metal2 carries the cell pins' access, so
# it gives up half of its capacity; at 0.45 detailed routing still had
# 3,830 violations, mostly Metal2 shorts, after nine iterations. The frozen
# RTL's placement still had overflow after 60 extra iterations with 0.20,
# 0.15 and 0.05 held back on Metal3 to Metal5, and routes with none after
# 46 at the values below.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.00

# Clock leaves first, on placement wires, so that the router and the data
# repair see their final edges. Global routing's incremental mode stopped
# on stale parasitics after these database edits.
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  set count [repair_clock_leaves 0.15]
  detailed_placement
  estimate_parasitics -placement
  if {$count == 0} break
}

# These guides serve the stage's parasitics and repair only, since the
# detailed-route stage makes its own. On the placement of d326192 they kept
# one overflowed Metal5 edge after the router stopped its extra iterations
# (GRT-0230), so overflow is allowed and reported rather than fatal.
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $reports_dir/5_1_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Clock arrivals on routed wires
# ----------------------------------------------------------------------------

# The tree stage times its wires with one clock wire model, whose resistance
# is four times that of Metal4 and Metal5, where the router takes the long
# clock wires. In pass3 the routed core_clk tree came out 0.4 ns earlier
# against axi_clk than the tree stage had set it, and the scheduled groups,
# hung on long taps, 0.05 to 0.43 ns earlier than their targets. Both are set
# again here on the global router's wires, whose layers are known.
source [file join [file dirname [info script]] skew_schedule.tcl]

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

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

proc schedule_pins {entry} {
  set pins {}
  foreach pattern [dict get $entry pins] {
    lappend pins {*}[get_pins $pattern]
  }
  return $pins
}

# First cell of a scheduled group's chain: its launch buffer, delay cells
# and group buffer, all named after the group, walked up from the group's
# pins in the database
proc chain_head {group entry} {
  set iterm [sta::sta_to_db_pin [lindex [schedule_pins $entry] 0]]
  set inst ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set inst [$other getInst]
    }
  }
  if {$inst eq "" || ![string match *schedule_${group}* [$inst getName]]} {
    error "schedule group $group: its pins are not driven by its own buffer"
  }
  while {1} {
    set upstream ""
    foreach other [[[$inst findITerm A] getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set upstream [$other getInst]
      }
    }
    if {$upstream eq "" || ![string match *schedule_${group}_* [$upstream getName]]} break
    set inst $upstream
  }
  return [get_pins [$inst getName]/A]
}

proc pin_point {pin} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc report_clocks {label} {
  global skew_schedule
  puts [format "== clocks, %s: core_clk less axi_clk  slow %.3f  fast %.3f ns" $label \
    [expr {[register_mean core_clk slow] - [register_mean axi_clk slow]}] \
    [expr {[register_mean core_clk fast] - [register_mean axi_clk fast]}]]
  dict for {group entry} $skew_schedule {
    puts [format "schedule %-20s target %.3f  arrival %.3f ns" $group [dict get $entry target] \
      [mean [lmap pin [schedule_pins $entry] {arrival $pin slow}]]]
  }
  foreach clock {core_clk axi_clk rx_word_clk tx_word_clk pix_clk} {
    set values {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
      lappend values [arrival $pin slow]
    }
    puts [format "latest register clock pin of %-12s %.3f ns, mean %.3f ns, earliest %.3f ns (slow)" $clock \
      [tcl::mathfunc::max {*}$values] [mean $values] [tcl::mathfunc::min {*}$values]]
  }
}

# Clock nets above the leaves on the router's wires. The tree stage sees
# the wire from a repeater to the next buffer or clock gate as a Steiner
# tree; the router can take it much further. In pass4c the pix_clk trunk
# from its repeater to the root buffer, 1,400 um apart, took 5,900 um of
# Metal2 and Metal3 round the busy middle of the die, and left a 4.6 ns edge
# at the root. Such a pin gets a sg13g2_buf_16 halfway along the straight
# path, so that each half is routed again and driven from its own end. The
# bar is 0.8 ns: a buffer regenerates the edge, the sign-off bar of 150 ps
# applies at the registers' clock pins, and a trunk of 450 to 720 um that
# the router takes straight shows 0.4 to 0.6 ns on its buf_16 (attempt
# pass4d, with a bar of 0.15 ns, split 14 such nets in its first round, each
# branch then later by a buffer's delay; one net there had 3.3 ns).
proc repair_clock_trunks {limit} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Pins first, then the edits, so that no slew is read on a net that an
  # edit has left without parasitics
  set late {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && $master ne "sg13g2_slgcp_1"} continue
    set input [$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
    set net [$input getNet]
    if {$net eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
    if {![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $limit} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found x0 y0
    lassign [$input getAvgXY] found x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) < 200 * $units} continue
    lappend late [list $pin [$net getName] $slew $x0 $y0 $x1 $y1]
  }

  foreach entry $late {
    lassign $entry pin name slew x0 y0 x1 y1
    set index 0
    while {[$block findInst clock_trunk_$index] ne "NULL"} {
      incr index
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list $pin] \
      -location [list [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}]] \
      -buffer_name clock_trunk_$index -net_name clock_trunk_${index}_net
    puts [format "clock trunk %s: %.3f ns at %s, %.0f um from its driver" $name $slew \
      [get_full_name $pin] [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($units)}]]
  }
  return [llength $late]
}

# Trunks, then leaves, each round on the wires that the last reroute drew
estimate_parasitics -global_routing
for {set round 0} {$round < 2} {incr round} {
  set count [repair_clock_trunks 0.8]
  incr count [repair_clock_leaves 0.15 1]
  if {$count == 0} break
  legalize_and_reroute clock_nets_$round
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing

# Early branches of rx_word_clk, pix_clk and core_clk
#
# Their trees are balanced only down to the clock gates and to the leaf
# copies above, so whole branches can arrive early. In pass9 the frame
# buffer's gated branches of rx_word_clk arrived at 1.71 ns against 2.0 to
# 2.43 ns for the rest (skew 0.713 ns), and pix_clk's bulk at 1.49 to
# 1.70 ns against 2.30 ns for ten raster registers behind leaf copies
# (0.808 ns). A branch whose registers all arrive early gets a delay chain
# at its input that lifts it to 0.45 ns under the latest register; a branch
# that also holds late registers is opened further down. core_clk's early
# branches are padded the same way (pass9: line-buffer write-data registers
# behind their clock gate at 2.08 ns against 3.01 ns, skew 0.929 ns), its
# scheduled groups left out, before the balance against axi_clk below.
# axi_clk is left to that balance.
proc branch_output {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    return [$inst findITerm X]
  }
  if {[string match sg13g2_*lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
    return [$inst findITerm GCLK]
  }
  return ""
}

# Earliest and latest register arrival under each input pin of a tree net
proc branch_span {net} {
  global branches scheduled_nets
  set low 1e9
  set high -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    # Scheduled groups keep the arrivals that the schedule gives them: they
    # are left out of the spans, and a branch that feeds one is not padded
    if {[string match *schedule_* [[$iterm getInst] getName]]} {
      dict set scheduled_nets [$net getName] 1
      continue
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set output [branch_output $iterm]
    if {$output ne ""} {
      if {[$output getNet] eq "NULL"} continue
      lassign [branch_span [$output getNet]] early late
      if {[dict exists $scheduled_nets [[$output getNet] getName]]} {
        dict set scheduled_nets [$net getName] 1
      }
    } else {
      set early [get_property [get_pins $name] arrival_max_rise]
      if {![string is double -strict $early]} continue
      set late $early
    }
    if {$early > $late} continue
    dict set branches $name [list $early $late $output]
    set low [expr {min($low, $early)}]
    set high [expr {max($high, $late)}]
  }
  return [list $low $high]
}

proc branch_pads {net floor ceiling} {
  global branches scheduled_nets
  set pads {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || ![dict exists $branches $name]} continue
    lassign [dict get $branches $name] early late output
    set need [expr {$floor - $early}]
    set room [expr {$ceiling - $late}]
    if {$need < 0.05} continue
    if {$output ne "" && [dict exists $scheduled_nets [[$output getNet] getName]]} {
      lappend pads {*}[branch_pads [$output getNet] $floor $ceiling]
    } elseif {$room >= $need} {
      lappend pads $name $need
    } elseif {$output ne ""} {
      lappend pads {*}[branch_pads [$output getNet] $floor $ceiling]
    } elseif {$room >= 0.05} {
      lappend pads $name $room
    }
  }
  return $pads
}

set delay_steps {
  sg13g2_dlygate4sd1_1 0.30
  sg13g2_buf_2         0.12
  sg13g2_buf_1         0.08
}
set padded 0
foreach clock {rx_word_clk pix_clk core_clk} {
  set branches [dict create]
  set scheduled_nets [dict create]
  set root [[[ord::get_db_block] findBTerm $clock] getNet]
  lassign [branch_span $root] low high
  set pads [branch_pads $root [expr {$high - 0.45}] [expr {$high - 0.03}]]
  foreach {name need} $pads {
    set added 0.0
    set cells 0
    dict for {cell step} $delay_steps {
      while {$added + $step <= $need + 0.03} {
        set pin [get_pins $name]
        lassign [pin_point $pin] x y
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
          -buffer_name ${clock}_balance -net_name ${clock}_balance
        set added [expr {$added + $step}]
        incr cells
      }
    }
    incr padded $cells
    puts [format "clock balance %s: %s %.3f ns early, %d delay cells" $clock $name $need $cells]
  }
  puts [format "clock balance %s: registers %.3f to %.3f ns, %d branches padded" $clock $low $high \
    [expr {[llength $pads] / 2}]]
}
if {$padded > 0} {
  legalize_and_reroute clock_balance
  estimate_parasitics -global_routing
}
report_clocks "global route"

# Root pads of a clock: the chain of clock_pad buffers from its port
proc root_pads {clock} {
  set pads {}
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match *clock_pad* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend pads [$next getName]
    set net [[$next findITerm X] getNet]
  }
  return $pads
}

# axi_clk against core_clk: the tree stage padded the earlier tree at its
# root with sg13g2_buf_2 and sg13g2_buf_1 cells. A pad moves the slow corner
# about 2.6 times as far as the fast one (pass4c: 0.112 and 0.043 ns), so
# the count is chosen on both corners, as in the tree stage: one pad at a
# time comes off the later tree, or, with none left there, goes onto the
# earlier one, while the larger of the two gaps narrows. In pass4c, chosen on
# the slow gap alone, the gaps came out +0.044 ns slow and +0.171 ns fast.
# Each step is legalized and routed before the gaps are read again: the
# parasitics stay those of the router throughout, since a pad removed while
# they came from placement left the router a deleted net, and the next
# estimate stopped with signal 11 (pass5, first try).
proc balance_gaps {} {
  return [list [expr {[register_mean core_clk slow] - [register_mean axi_clk slow]}] \
               [expr {[register_mean core_clk fast] - [register_mean axi_clk fast]}]]
}

proc worst_gap {gaps} {
  return [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
}

proc add_root_pad {clock master} {
  set roots [lmap iterm [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
  lassign [pin_point [lindex $roots 0]] x y
  return [get_full_name [insert_buffer -buffer_cell $master -load_pins $roots -location [list $x $y] \
    -buffer_name clock_pad_route -net_name clock_pad_route]]
}

set gaps [balance_gaps]
set routed_gaps $gaps
set pads_off 0
set pads_on 0
for {set step 0} {$step < 12} {incr step} {
  lassign $gaps slow fast
  set late  [expr {$slow + $fast > 0 ? "core_clk" : "axi_clk"}]
  set early [expr {$slow + $fast > 0 ? "axi_clk" : "core_clk"}]
  set pads [root_pads $late]
  if {[llength $pads] > 0} {
    set pad [lindex $pads 0]
    set master [[[[ord::get_db_block] findInst $pad] getMaster] getName]
    remove_buffers [get_cells $pad]
    set undo [list add_root_pad $late $master]
  } else {
    set pad [add_root_pad $early [expr {abs($slow) > 0.2 ? "sg13g2_buf_2" : "sg13g2_buf_1"}]]
    set undo [list remove_buffers [get_cells $pad]]
  }
  legalize_and_reroute clock_pads
  estimate_parasitics -global_routing
  set candidate [balance_gaps]
  puts [format "core_clk less axi_clk  slow %.3f  fast %.3f ns with a pad %s %s" {*}$candidate \
    [expr {[llength $pads] > 0 ? "off" : "on"}] [expr {[llength $pads] > 0 ? $late : $early}]]
  if {[worst_gap $candidate] >= [worst_gap $gaps]} {
    {*}$undo
    legalize_and_reroute clock_pads
    estimate_parasitics -global_routing
    break
  }
  if {[llength $pads] > 0} {
    incr pads_off
  } else {
    incr pads_on
  }
  set gaps $candidate
}
puts [format "core_clk less axi_clk  slow %.3f  fast %.3f ns routed: %d pads off, %d pads on" \
  {*}$routed_gaps $pads_off $pads_on]
report_clocks "after pads"

# Scheduled groups: delay cells ahead of each group's chain, until the next
# would pass the target, as in the tree stage
set delay_cells {
  sg13g2_dlygate4sd3_1 0.60
  sg13g2_dlygate4sd1_1 0.30
  sg13g2_buf_2         0.12
  sg13g2_buf_1         0.08
}
set trims 0
dict for {group entry} $skew_schedule {
  set short [expr {[dict get $entry target] - [mean [lmap pin [schedule_pins $entry] {arrival $pin slow}]]}]

  # A late group gives back delay cells of the tree stage that fit its lateness
  set dropped {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *schedule_${group}_delay* [$inst getName]] || ![dict exists $delay_cells $master]} continue
    set step [dict get $delay_cells $master]
    if {-$short >= $step - 0.03} {
      lappend dropped $master
      remove_buffers [get_cells [$inst getName]]
      set short [expr {$short + $step}]
    }
  }
  if {[llength $dropped] > 0} {
    puts [format "schedule %-20s %d delay cells removed: %s" $group [llength $dropped] $dropped]
    incr trims [llength $dropped]
  }

  set cells {}
  dict for {cell step} $delay_cells {
    while {$short >= $step - 0.03} {
      lappend cells $cell
      set short [expr {$short - $step}]
    }
  }
  foreach cell $cells {
    set input [chain_head $group $entry]
    lassign [pin_point $input] x y
    insert_buffer -buffer_cell $cell -load_pins [list $input] -location [list $x $y] \
      -buffer_name schedule_${group}_trim -net_name schedule_${group}_trim
  }
  puts [format "schedule %-20s %d trim cells: %s" $group [llength $cells] $cells]
  incr trims [llength $cells]
}
if {$trims > 0} {
  legalize_and_reroute clocks
  estimate_parasitics -global_routing
  report_clocks "after trim"
}

# On the router's wires a trim cell can give more than its step: in pass11
# a sg13g2_dlygate4sd1_1 and a sg13g2_buf_1 for 0.35 ns gave 0.43 ns, and
# line_buffer_cg, 0.082 ns late here, ended 0.191 ns late once extracted. A
# group late by more than 0.05 ns now gives back the trim cells that fit its
# lateness.
set returned 0
dict for {group entry} $skew_schedule {
  set late [expr {[mean [lmap pin [schedule_pins $entry] {arrival $pin slow}]] - [dict get $entry target]}]
  if {$late <= 0.05} continue
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *schedule_${group}_trim* [$inst getName]] && [dict exists $delay_cells $master]} {
      lappend candidates [list [$inst getName] $master [dict get $delay_cells $master]]
    }
  }
  set dropped {}
  foreach candidate [lsort -real -index 2 $candidates] {
    lassign $candidate name master step
    if {$late >= $step - 0.03} {
      lappend dropped $master
      remove_buffers [get_cells $name]
      set late [expr {$late - $step}]
    }
  }
  if {[llength $dropped] > 0} {
    puts [format "schedule %-20s late, %d trim cells returned: %s" $group [llength $dropped] $dropped]
    incr returned [llength $dropped]
  }
}
if {$returned > 0} {
  legalize_and_reroute clocks_returned
  estimate_parasitics -global_routing
  report_clocks "after trim returns"
}

estimate_parasitics -global_routing
report_stage "global route, before repair"

# Routed wires are longer than the placement estimate: nets of the line
# buffer's wide registers reached 6 ns slews and 620 fF in run pass1, where
# nothing was repaired after global routing. The margins cover the step
# from the router's estimate to extraction.
# Case analysis is lifted for this repair, as in global placement: the scan
# enable and test mode nets are constant under it, and the repair would pass
# them over. In pass4c the copies of split clock gates left scan enable
# nets with 6.3 ns edges. The functional constraints are read again below.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10

# A net that still breaks a limit runs round a macro, further than the
# Steiner trees of the repair reach. It gets a buf_8 beside its driver, which
# takes over the routed wire, as in the ECO stage.
proc buffer_remaining {} {
  global reports_dir
  set remaining [dict create]
  foreach check {max_slew max_capacitance} {
    report_check_types -$check -violators > $reports_dir/5_1_remaining_$check.rpt
    set channel [open $reports_dir/5_1_remaining_$check.rpt]
    foreach line [split [read $channel] "\n"] {
      if {![regexp {^(\S+) .*\(VIOLATED\)$} $line -> name]} continue
      set net [get_nets -of_objects [sta::find_pin $name]]
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1 || [sta::is_clock $driver] || [[sta::sta_to_db_net $net] isDoNotTouch]} continue
      dict set remaining [get_full_name $net] [list $net $driver]
    }
    close $channel
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {name objects} $remaining {
    lassign $objects net driver
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -buffer_name route_buffer -net_name route_net \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
  puts "route: [dict size $remaining] nets buffered at their drivers"
}
buffer_remaining
legalize_and_reroute repair_design

# Setup and hold in func, then the scan shift paths' hold, then func hold
# again for what the shift buffers changed. Shift buffers sit on scan data
# inputs, which func mode does not time, so setup is not repeated.
repair_mode func  {setup hold}
repair_mode shift {hold}
repair_mode func  {hold}
legalize_and_reroute repair_timing

read_sdc $sdc_dir/func.sdc
estimate_parasitics -global_routing
report_stage "global route, after repair"

# Antennas, with a margin for the difference between the router's guides
# and the detailed wires
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement
check_antennas -report_file $reports_dir/5_1_antenna.rpt

# Repair cells and diodes join the supply nets
global_connect

write_db $results_dir/5_1_global_route.odb
