# ============================================================================
# eco_repair.tcl
# Timing and design-rule repair on the extracted routed database
# ============================================================================

# The repair runs on extracted wires and leaves the nets that it changed
# without wires, with guides, in 5_4_eco_repair.odb; the next stage routes
# them. The database holds the figures before repair, the antenna count and
# the number of changed nets as block properties.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

set input  $results_dir/5_3_fill.odb
set output $results_dir/5_4_eco_repair.odb

read_db $input
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# A net named like an instance makes the extracted parasitics ambiguous: the
# name map gives both one index, and the reader takes a node of the net
# ('name:52') for a pin of the instance. The tree stage of 1f27cf6 names its
# mouth buffers and repeaters and their nets alike; in pass6 the first
# extraction of this stage read 997 such nodes as missing pins (STA-1652),
# which drops part of 46 clock nets' wiring. Such nets take a suffix, and
# the stage extracts the renamed database.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from the instances that shared their names"
if {$renamed > 0} {
  set input $results_dir/5_4_eco_renamed.odb
  write_db $input
}

# Signal nets that have no wires before the repair; the routed database
# should have none, and the check before detailed routing allows only these
# and the nets that the stage routes again.
set unrouted_before [unrouted_nets]
puts "eco: [llength $unrouted_before] signal nets without wires before the repair"

read_extracted $input before
foreach mode {shift func} {
  read_sdc $sdc_dir/$mode.sdc
  report_figures before $mode
}
set antennas [check_antennas]

# The routing stage reads the figures before repair, the antenna count and
# the number of changed nets from the database that this stage writes.
proc save_state {changed} {
  global figures antennas
  set block [ord::get_db_block]
  odb::dbStringProperty_create $block eco_figures $figures
  odb::dbIntProperty_create $block eco_antennas $antennas
  odb::dbIntProperty_create $block eco_changed $changed
}

set failing 0
dict for {mode corners} [dict get $figures before] {
  dict for {corner row} $corners {
    lassign $row setup_wns setup_tns hold_wns hold_tns slew capacitance fanout
    if {$setup_wns < 0 || $hold_wns < 0 || $slew + $capacitance + $fanout > 0} {
      incr failing
    }
  }
}
if {$failing == 0} {
  puts "eco: nothing to repair"
  save_state 0
  write_db $output
  report_summary $reports_dir/5_4_eco_repair.txt
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Routing layers and capacity as in the detailed-route stage's guides, for
# the nets that the repair changes
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.00

# New and resized cells need the rows that fill cells hold
remove_fillers
set placed [placement]

# Antenna diodes hang on the nets that they protect, and the resizer counts
# them as loads. On pass3 every one of the 59 nets over the fanout limit of
# 8 was over only with its diodes (u_axi_regs/place80389 drives 8 cells and
# 8 diodes), and the sign-off command, which leaves diodes out, finds none.
# In attempt eco-3 their fanout buffers, sg13g2_buf_1 on 0.25 pF, cost the
# history loop 2.7 ns. The diodes leave their nets for the repair.
set block [ord::get_db_block]
set diodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
  set iterm [$inst findITerm A]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lappend diodes $iterm [$net getName]
  $iterm disconnect
}
puts "eco: [expr {[llength $diodes] / 2}] antenna diodes off their nets for the repair"

# Detailed wires are lost on nets whose cells and pins end as they were,
# in two ways. The resizer takes them off the nets of the cells that it
# sizes, also where it takes a move back (on the example design, 5 nets
# whose cells and pins ended unchanged). The incremental global router, when it
# ends, takes them off every net that it saw change, also where the change
# was undone: the sizing loop below tries a larger cell and puts the
# smaller one back where the slack does not improve. The router cannot be
# left out of the repair: repair_timing hands it every cell that it sizes,
# and stops on signal 11 where the router's incremental mode has not
# started. The wires stay on their nets through the repair, whose
# parasitics for the nets that it touches depend on them (on the example
# design 13 fF with the wires, 16 fF without, on one net after sizing).
# Before the router ends, the wires of the nets that are to keep them leave
# their nets, and they go back after it. A net keeps its wires where its
# cells and pins are as they were; each net's pins are kept by instance id,
# so that a cell taken out and put back under its old name does not count
# as unchanged. A net that the resizer left without wires is routed again.
proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getId]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}
set terms_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set terms_before [$net getName] [net_terms $net]
  }
}

global_route -start_incremental

# Slew, capacitance and fanout, with the nets that the repair changes
# estimated from their Steiner trees. Estimates from the stored guides fail
# on nets that gained an antenna diode after global routing (RSZ-0074, a
# route to 5 of 6 pins, in run pass1).
est::set_parasitics_src placement
repair_design -slew_margin 5 -cap_margin 5

# A net that still breaks a limit is routed around a macro, further than
# its Steiner tree reaches, so the repair above sees no need. It gets a
# buf_8 beside its driver, which takes over the routed wire. The names are
# given because insert_buffer crashes without them (signal 11 in
# makeNewInstName). The nets over a limit on the extracted wires count as
# well: in pass9 a line-buffer enable net of 632 fF, whose Steiner tree
# was under the limit, kept its buf_2 and failed sign-off at 617.8 fF.
#
# A slew miss at a load pin is the wire's, not the driver's: in pass11 the
# buffer beside the driver of u_lb1's A_ADDR[6] kept the long wire to the
# macro pin, whose slew went from 0.659 to 0.7735 ns. Such a pin, 200 um or
# more from its driver, gets its buffer beside it, which takes the long wire
# on its input.
set remaining {}
set far_loads {}
foreach check {max_slew max_capacitance} {
  report_check_types -$check -violators > $reports_dir/5_4_eco_remaining_$check.rpt
  set lines {}
  foreach file [list $reports_dir/5_4_eco_before_func_slow_$check.rpt $reports_dir/5_4_eco_remaining_$check.rpt] {
    set channel [open $file]
    lappend lines {*}[split [read $channel] "\n"]
    close $channel
  }
  foreach line $lines {
    if {![regexp {^(\S+) .*\(VIOLATED\)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1 || [sta::is_clock $driver] || [[sta::sta_to_db_net $net] isDoNotTouch]} continue
    if {$check eq "max_slew" && [get_property $pin direction] eq "input"} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found_load load_x load_y
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found_driver driver_x driver_y
      set units [[ord::get_db_block] getDbUnitsPerMicron]
      if {$found_load && $found_driver &&
          abs($load_x - $driver_x) + abs($load_y - $driver_y) > 200 * $units} {
        dict set far_loads [get_full_name $pin] $pin
        continue
      }
    }
    dict set remaining [get_full_name $net] [list $net $driver]
  }
}

# SRAM pins within a tenth of their limits
# Sign-off holds SRAM pins to the range of their tables (0.5952 ns of input
# slew, 64 fF of output load), and the nets that this stage routes again can
# move a pin across it: pass13 met every SRAM limit here before its repair,
# and failed sign-off at u_fb1's A_DIN[29] (0.635 ns) and u_rm0's
# A_DOUT[10] (64.78 fF, a limit that Liberty does not state). Such pins are
# buffered as if over their limits.
set sram_slew_limit 0.5952
set sram_load_limit 0.064e-12
set near_limit 0
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1 || [[sta::sta_to_db_net $net] isSpecial]} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1 || [sta::is_clock $driver] || [[sta::sta_to_db_net $net] isDoNotTouch]} continue
    set direction [get_property $pin direction]
    if {$direction eq "input" && [get_property $pin slew_max] > 0.9 * $sram_slew_limit} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found_load load_x load_y
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found_driver driver_x driver_y
      if {$found_load && $found_driver &&
          abs($load_x - $driver_x) + abs($load_y - $driver_y) > 200 * $units} {
        dict set far_loads [get_full_name $pin] $pin
      } else {
        dict set remaining [get_full_name $net] [list $net $driver]
      }
      incr near_limit
    } elseif {$direction eq "output"
              && [sta::Net_capacitance $net [sta::cmd_scene] max] > 0.9 * $sram_load_limit} {
      dict set remaining [get_full_name $net] [list $net $driver]
      incr near_limit
    }
  }
}
puts "eco: $near_limit SRAM pins within a tenth of their slew or load limit"

dict for {name objects} $remaining {
  lassign $objects net driver
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -buffer_name eco_buffer -net_name eco_net \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
puts "eco: [dict size $remaining] nets buffered at their drivers"
dict for {name pin} $far_loads {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} continue
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] -buffer_name eco_load_buffer \
    -net_name eco_load_net -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
puts "eco: [dict size $far_loads] load pins over the slew limit buffered beside them"

# Setup by sizing alone, on the worst path, then hold at both corners in
# each mode. The functional constraints are still loaded.
repair_timing -setup -sequence sizeup -skip_last_gasp -repair_tns 0

# The pass above sizes the worst path of the design, which is core_clk's.
# Each clock's own worst path then has its drivers sized up one step at a
# time, each step kept only where that clock's worst slack improves. In
# pass9 tx_word_clk missed by 0.545 ns on a path of inv_1, buf_1 and nor4_1
# cells driving 50 to 120 fF, which this stage had left alone.
proc next_drive {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base size]
      || [regexp {df|lgcp|dly|antenna|fill|tie|sighold|decap} $base]} {
    return ""
  }
  set best ""
  set best_size 1000
  foreach cell [get_lib_cells -quiet */${base}_*] {
    if {[regexp "^${base}_(\[0-9\]+)\$" [get_name $cell] -> other] && $other > $size && $other < $best_size} {
      set best [get_name $cell]
      set best_size $other
    }
  }
  return $best
}

proc clock_worst {clock} {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

foreach clock {tx_word_clk rx_word_clk pix_clk axi_clk core_clk} {
  set start [clock_worst $clock]
  for {set round 0} {$round < 8 && [clock_worst $clock] < 0} {incr round} {
    set path [lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1 \
      -endpoint_path_count 1] 0]
    set drivers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      if {$name ni $drivers} {
        lappend drivers $name
      }
    }
    set sized 0
    foreach name $drivers {
      set cell [get_cells $name]
      set master [get_name [get_lib_cells -of_objects $cell]]
      set larger [next_drive $master]
      if {$larger eq ""} continue
      set before [clock_worst $clock]
      replace_cell $cell [lindex [get_lib_cells */$larger] 0]
      if {[clock_worst $clock] > $before + 0.001} {
        incr sized
      } else {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
      }
    }
    if {$sized == 0} break
  }
  puts [format "eco: %s worst path sized, %.3f to %.3f ns" $clock $start [clock_worst $clock]]
}

repair_timing -hold -hold_margin 0.05
read_sdc $sdc_dir/shift.sdc
repair_timing -hold -hold_margin 0.05

# Only new and resized cells are legalized: every other cell is locked for
# the placer and given back its status after.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
      && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Every signal net on a cell that is new, resized or moved, every net whose
# pins changed and every net that the resizer left without wires is routed
# again: its wires are destroyed. The other nets' wires are held off them
# until the global router has ended.
set changed 0
set nets [dict create]
dict for {name cell} [placement] {
  if {[dict exists $placed $name] && [dict get $placed $name] eq $cell} continue
  incr changed
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set repinned 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $nets [$net getName]]} continue
  set name [$net getName]
  if {![dict exists $terms_before $name] || [dict get $terms_before $name] ne [net_terms $net]} {
    dict set nets $name $net
    incr repinned
  }
}
set unrouted_earlier [dict create]
foreach name $unrouted_before {
  dict set unrouted_earlier $name 1
}
set stripped 0
foreach name [unrouted_nets] {
  if {![dict exists $nets $name] && ![dict exists $unrouted_earlier $name]} {
    dict set nets $name [$block findNet $name]
    incr stripped
  }
}
set wires_held [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  if {[dict exists $nets [$net getName]]} {
    odb::dbWire_destroy $wire
  } else {
    odb::dbWire_detach $wire
    dict set wires_held [$net getName] $wire
  }
}
puts "eco: $changed cells new, resized or moved, [dict size $nets] nets to route again\
  ($repinned with other pins on unchanged cells, $stripped unchanged that the resizer left without\
  wires), [dict size $wires_held] nets' wires held"

# Diodes go back on their nets: on the nets routed again now, so that their
# guides reach the diodes, and on the others once the global router has
# stopped watching, so that their wires, which still reach the diodes, stay.
proc reconnect_diodes {diodes nets rerouted} {
  set block [ord::get_db_block]
  set count 0
  foreach {iterm name} $diodes {
    if {[dict exists $nets $name] != $rerouted} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name of antenna diode [[$iterm getInst] getName] is gone"
    }
    $iterm connect $net
    incr count
  }
  return $count
}

# Held wires back on their nets
proc restore_wires {wires_held} {
  set block [ord::get_db_block]
  dict for {name wire} $wires_held {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      error "eco: net $name has wires of its own beside its held ones"
    }
    $wire attach $net
  }
  return [dict size $wires_held]
}

if {[dict size $nets] == 0} {
  global_route -end_incremental -allow_congestion
  puts "eco: no net changed, [reconnect_diodes $diodes $nets 0] antenna diodes back on their nets"
  puts "eco: wires back on [restore_wires $wires_held] nets"
  check_unrouted $unrouted_before $nets
  save_state 0
  write_db $output
  report_summary $reports_dir/5_4_eco_repair.txt
  exit
}

# ----------------------------------------------------------------------------
# Guides of the changed nets
# ----------------------------------------------------------------------------

# The incremental router routes the nets that changed while it watched.
# Each changed net also has one pin taken off and put back, which marks it
# for the router however it changed.
puts "eco: [reconnect_diodes $diodes $nets 1] antenna diodes back on nets routed again"
dict for {name net} $nets {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} continue
  $iterm disconnect
  $iterm connect $net
}

# The guides of the detailed-route stage overflow in the colour history's
# block (336 gcell edges in pass17). With -allow_congestion the incremental
# router keeps such overflow rather than route other nets again to remove
# it. pass17's stage, run without it, had 170,660 violations after its
# first detailed-route iteration for 2,377 changed nets, where the whole
# design's first iteration had 77,523.
global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/5_4_eco_congestion.rpt
puts "eco: [reconnect_diodes $diodes $nets 0] antenna diodes back on nets that keep their wires"
puts "eco: wires back on [restore_wires $wires_held] nets"

# The detailed router routes every signal net without wires. Each of them
# must be a net to route again, or one that had no wires before the
# repair; and each net to route again needs guides.
check_unrouted $unrouted_before $nets

save_state [dict size $nets]
write_db $output
report_summary $reports_dir/5_4_eco_repair.txt
