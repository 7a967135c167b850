# ============================================================================
# cts.tcl
# Clock trees, skew schedule and timing repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] skew_schedule.tcl]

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
# Clock gates split across macros
# ----------------------------------------------------------------------------

# A clock gate whose registers lie on both sides of a macro column gets a
# tree whose leaves run round the column: in pass3 and pass4 the line
# buffer's capture gates had registers below u_lb1 and above u_lb2, and one
# leaf carried 12.6 ns of slew on global-route wires. Registers that a macro
# separates from their gate move to a copy of the gate placed among them,
# with the same clock, enable and scan enable, so that each side gets a tree
# of its own.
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

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set split_gates 0
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $gate_master} continue
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
  set far {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {$found && [separated $macro_boxes $gate_x $gate_y $x $y]} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} continue

  set x 0
  set y 0
  foreach iterm $far {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set copy [odb::dbInst_create $block $gate_master [$gate getName]_far]
  set net [odb::dbNet_create $block [$output getName]_far]
  foreach pin {CLK GATE SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$copy findITerm GCLK] connect $net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $net
  }
  $copy setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $copy setPlacementStatus PLACED
  incr split_gates
  puts "clock gate [$gate getName]: [llength $far] of [expr {[llength [$output getITerms]] + [llength $far] - 1}] registers to its copy"
}
puts "clock gates split across macros: $split_gates"
if {$split_gates > 0} {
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
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_4} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 400 -repair_clock_nets

# Each clock port drives one strong buffer at its pin, added after the tree
# because the tree builder skips a net that has a buffer already. The wire
# from it to the tree's root, up to a millimetre, gets repeaters at the
# resizer's own spacing. A 300 um spacing put 174 repeaters into the tree.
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
# about 0.8 ps per um of wire to the group. Nets already at the fanout limit
# are passed over.
set group_inputs [dict create]
dict for {group entry} $skew_schedule {
  set clock [dict get $entry clock]
  set pins [dict get $group_pins $group]
  lassign [centroid $pins] x y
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
    set estimate [expr {[arrival $driver slow] + 0.0008 * $distance}]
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
  if {$best_distance > 300} {
    set launch [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list $input] \
      -location $best_location -buffer_name schedule_${group}_launch -net_name schedule_${group}_launch]
    set input [get_pins [get_full_name $launch]/A]
  }
  dict set group_inputs $group $input
  puts [format "schedule %-20s tap %s, %.0f um" $group [$best getName] $best_distance]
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
# next one would pass the target.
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
      incr index
      set input [dict get $group_inputs $group]
      lassign [centroid [list $input]] x y
      insert_buffer -buffer_cell $cell -load_pins [list $input] -location [list $x $y] \
        -buffer_name schedule_${group}_delay -net_name schedule_${group}_delay
      estimate_parasitics -placement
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
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20

# Scan shift paths get their own hold repair under the shift constraints
read_sdc $sdc_dir/shift.sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20

read_sdc $sdc_dir/func.sdc
estimate_parasitics -placement
repair_timing -setup -sequence "sizeup,swap,buffer" -repair_tns 100 -max_iterations 3000
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20

detailed_placement
check_placement

# Tree, delay and hold buffers join the supply nets
global_connect

write_db $results_dir/4_1_cts.odb
