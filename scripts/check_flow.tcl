# ============================================================================
# check_flow.tcl
# Constraint, macro and supply checks on the placed design
# ============================================================================

# Any error stops the check with a failure, so a check that cannot run never
# passes.
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL  $message"
}

proc pass {message} {
  puts "pass  $message"
}

proc run_check {} {
  source [file join [file dirname [info script]] .. flow setup.tcl]

  set stage $::env(FLOW_STAGE)
  set mode  $::env(FLOW_MODE)
  set sdc   [expr {[info exists ::env(FLOW_CHECK_SDC)] ? $::env(FLOW_CHECK_SDC) : "$sdc_dir/$mode.sdc"}]

  read_db $results_dir/$stage.odb
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # --------------------------------------------------------------------------
  # Constraints that match nothing
  # --------------------------------------------------------------------------

  # Each query that the constraints make must find an object.
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::unchecked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::unchecked_COMMAND {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        ::fail "COMMAND [lindex $args end] matches nothing"
      }
      return $found
    }]
  }
  read_sdc $sdc
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::unchecked_$command ::$command
  }
  pass "constraints read from [file tail $sdc]"

  # --------------------------------------------------------------------------
  # Unconstrained endpoints
  # --------------------------------------------------------------------------

  set report [file join $reports_dir check_setup_$mode.txt]
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks > $report
  set stream [open $report]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  if {[llength $lines] && [lindex $lines 0] ne ""} {
    fail "check_setup in $mode: [lindex $lines 0] (see [file tail $report])"
  } else {
    pass "check_setup in $mode finds no unconstrained endpoint, unclocked register or missing delay"
  }

  # OpenSTA does not count an output without an output delay as an
  # unconstrained endpoint, so every port is looked up in the constraints as
  # written back.
  set written [file join $reports_dir check_flow_$mode.sdc]
  write_sdc $written
  set stream [open $written]
  set constrained {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(set_input_delay|set_output_delay|create_clock|set_case_analysis) .*\[get_ports \{([^\}]+)\}\]} $line -> command port]} {
      dict set constrained $port 1
    }
  }
  close $stream
  set loose {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $constrained [$bterm getName]]} {
      lappend loose [$bterm getName]
    }
  }
  if {[llength $loose]} {
    fail "[llength $loose] ports in $mode have no delay, clock or case analysis, first [lindex $loose 0]"
  } else {
    pass "every port in $mode has a delay, a clock or case analysis"
  }

  # --------------------------------------------------------------------------
  # Macros
  # --------------------------------------------------------------------------

  set faults [llength $::failures]
  set core [$block getCoreArea]
  set halo [expr {10 * $units}]
  set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      fail "macro $name is oriented [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] + $halo && [$b xMin] < [$a xMax] + $halo &&
          [$a yMin] < [$b yMax] + $halo && [$b yMin] < [$a yMax] + $halo} {
        fail "macros [$first getName] and [$second getName] overlap within a halo"
      }
    }
  }
  if {[llength $macros] != 9} {
    fail "[llength $macros] macros placed, expected 9"
  } elseif {[llength $::failures] == $faults} {
    pass "9 macros fixed in the core, upright or mirrored, apart by their halos"
  }

  # --------------------------------------------------------------------------
  # Supplies
  # --------------------------------------------------------------------------

  set unconnected {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected]} {
    fail "[llength $unconnected] supply pins off VDD and VSS, first [lindex $unconnected 0]"
  } else {
    pass "every supply pin is on VDD or VSS"
  }

  # The cells are not legal before detailed placement, so only the grid and
  # the macros are held to connectivity here.
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      fail "power grid $net: $message"
    } else {
      pass "power grid $net reaches every macro and pin"
    }
  }
}

if {[catch run_check message]} {
  fail "check could not run: $message"
}
if {[llength $failures]} {
  puts "flow check FAILED: [llength $failures] failures"
  exit 1
}
puts "flow check passed"
