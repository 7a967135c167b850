# ============================================================================
# clock_report.tcl
# Clock arrivals, skew, schedule match and slew
# ============================================================================

# One corner and one mode a session, so that no figure mixes corners
set corner  $::env(CHECK_CORNER)
set mode    $::env(CHECK_MODE)
set odb     $::env(CHECK_ODB)
set spef    $::env(CHECK_SPEF)
set repo    [file normalize [file join [file dirname [info script]] ..]]
set schedule [expr {[info exists ::env(CHECK_SCHEDULE)] ? $::env(CHECK_SCHEDULE) : "$repo/flow/skew_schedule.tcl"}]

set platform_dir /opt/orfs/flow/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL clock_report: $message"
}

proc figure {key value} {
  global corner mode
  puts [format "%-44s %s" ${key}_${corner}_${mode} $value]
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

if {![dict exists $corner_libs $corner]} {
  puts "FAIL clock_report: unknown corner $corner"
  exit 1
}
foreach path [list $odb $spef $repo/constraints/$mode.sdc $schedule] {
  if {![file exists $path]} {
    puts "FAIL clock_report: $path not found"
    exit 1
  }
}

lassign [dict get $corner_libs $corner] cell_lib sram_corner
read_liberty $platform_dir/lib/$cell_lib.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
}
read_db $odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $repo/constraints/$mode.sdc
source $schedule

set clocks {core_clk axi_clk rx_word_clk tx_word_clk pix_clk}
set insertion_limit 2.7
set skew_limit      0.6
set match_limit     0.15
set balance_limit   0.15

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    fail "no clock arrival at [get_full_name $pin]"
    return 0.0
  }
  return $value
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# ----------------------------------------------------------------------------
# Scheduled pins
# ----------------------------------------------------------------------------

set scheduled {}
dict for {group entry} $skew_schedule {
  set pins {}
  foreach pattern [dict get $entry pins] {
    set found [get_pins -quiet $pattern]
    if {[llength $found] == 0} {
      fail "schedule group $group: $pattern matches no pin"
    }
    lappend pins {*}$found
  }
  set worst 0.0
  set values {}
  foreach pin $pins {
    lappend scheduled [get_full_name $pin]
    set value [arrival $pin]
    lappend values $value
    set error [expr {$value - [dict get $entry target]}]
    if {abs($error) > abs($worst)} {
      set worst $error
    }
  }
  if {[llength $values] == 0} continue
  figure schedule_${group}_ns [format %.3f [lindex [statistics $values] 1]]
  figure schedule_${group}_error_ns [format %+.3f $worst]
  if {$corner eq "slow" && $mode eq "func" && abs($worst) > $match_limit} {
    fail [format "schedule group %s misses its target %.3f ns by %+.3f ns" \
      $group [dict get $entry target] $worst]
  }
}

# ----------------------------------------------------------------------------
# Insertion delay, skew and mean arrival
# ----------------------------------------------------------------------------

set means [dict create]
foreach clock $clocks {
  set registers {}
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set value [arrival $pin]
    lappend sinks $value
    set macro [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]
    if {!$macro && [lsearch -exact $scheduled [get_full_name $pin]] < 0} {
      lappend registers $value
    }
  }
  if {[llength $registers] == 0} {
    fail "$clock reaches no register"
    continue
  }
  lassign [statistics $registers] earliest mean latest
  set insertion [lindex [statistics $sinks] 2]
  set skew [expr {$latest - $earliest}]
  dict set means $clock $mean
  figure insertion_${clock}_ns [format %.3f $insertion]
  figure skew_${clock}_ns      [format %.3f $skew]
  figure mean_${clock}_ns      [format %.3f $mean]
  if {$clock eq "core_clk" && $insertion > $insertion_limit} {
    fail [format "core_clk insertion delay %.3f ns over %.1f ns" $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fail [format "%s skew %.3f ns over %.1f ns outside the scheduled groups" $clock $skew $skew_limit]
  }
}

if {[dict exists $means core_clk] && [dict exists $means axi_clk]} {
  set gap [expr {[dict get $means axi_clk] - [dict get $means core_clk]}]
  figure axi_less_core_ns [format %+.3f $gap]
  if {$mode eq "func" && abs($gap) > $balance_limit} {
    fail [format "axi_clk mean arrival %+.3f ns from core_clk's" $gap]
  }
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# Every pin of the clock nets, from each port through buffers, delay cells,
# inverters and clock gates down to the clock pins of the sinks.
proc clock_network_pins {clock} {
  set block [ord::get_db_block]
  set pins {}
  set pending [list [[$block findBTerm $clock] getNet]]
  set visited {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      if {![$iterm isInputSignal]} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp|mux2)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pins [$inst getName]/[[$output getMTerm] getName]
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# The limit is the constraints' set_max_transition on clock paths
set slew_limit ""
foreach file [list $repo/constraints/$mode.sdc $repo/constraints/repeater_core.sdc] {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s.*-clock_path} $line -> value]} {
      set slew_limit $value
    }
  }
  close $handle
}

foreach clock $clocks {
  set worst 0.0
  set worst_pin ""
  foreach name [clock_network_pins $clock] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && $value > $worst} {
        set worst $value
        set worst_pin $name
      }
    }
  }
  figure clock_slew_${clock}_ns [format %.3f $worst]
  figure clock_slew_${clock}_pin $worst_pin
  if {$slew_limit ne "" && $worst > $slew_limit} {
    fail [format "%s slew %.3f ns at %s over the %s ns limit" $clock $worst $worst_pin $slew_limit]
  }
}
figure clock_slew_limit_ns [expr {$slew_limit eq "" ? "none" : $slew_limit}]

if {[llength $failures] > 0} {
  exit 1
}
puts "PASS clock_report $corner $mode"
