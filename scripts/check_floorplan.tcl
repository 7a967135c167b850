# ============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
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

proc microns {value} {
  return [expr {double($value) / $::units}]
}

# Overlap area of two boxes {x0 y0 x1 y1}, in the database's units squared
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

proc box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc find_macro {macros pattern} {
  set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] "*${pattern}\[./\]*"]
  if {[llength $found] != 1} {
    error "macro $pattern matches [llength $found] instances"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

proc run_check {} {
  set flow_dir [file join [file dirname [info script]] .. flow]
  source [file join $flow_dir setup.tcl]
  set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "3_2_detail_place"}]

  # --------------------------------------------------------------------------
  # Utilization on the synthesized netlist
  # --------------------------------------------------------------------------

  # The floorplan database holds the synthesized netlist without its buffers,
  # before scan and repair, which is what utilization counts.
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $results_dir/2_1_floorplan.odb
  set synthesized [[$floorplan getChip] getBlock]
  set ::units [$synthesized getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$synthesized getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$synthesized getCoreArea]
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  set aspect [expr {double([$core dx]) / [$core dy]}]
  if {abs($utilization - 54.0) > 0.5} {
    fail [format "utilization %.1f%%, target 54%%" $utilization]
  } else {
    pass [format "utilization %.1f%% of a %.1f x %.1f um core" $utilization [microns [$core dx]] [microns [$core dy]]]
  }
  if {abs($aspect - 1.5) > 0.01} {
    fail [format "core aspect %.3f, target 1.5" $aspect]
  } else {
    pass [format "core aspect %.3f" $aspect]
  }

  # --------------------------------------------------------------------------
  # Placed design
  # --------------------------------------------------------------------------

  read_db $results_dir/$stage.odb
  read_sdc $sdc_dir/func.sdc
  set block [ord::get_db_block]
  set core  [box [$block getCoreArea]]
  set die   [box [$block getDieArea]]
  lassign $core core_x0 core_y0 core_x1 core_y1
  set halo  [expr {10 * $::units}]

  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    } else {
      lappend cells $inst
    }
  }

  # --------------------------------------------------------------------------
  # Macro orientation and facing pairs
  # --------------------------------------------------------------------------

  # Lower macro, upper macro and the channel between them, in um
  set pairs {
    u_fb0 u_fb1  60
    u_rb0 u_rb1  60
    u_rm0 u_rm1  80
    u_lb0 u_lb1 170
  }
  set orientation_faults 0
  foreach {lower upper channel} $pairs {
    set low  [find_macro $macros $lower]
    set high [find_macro $macros $upper]
    if {[$low getOrient] ne "MX" || [$high getOrient] ne "R0"} {
      fail "$lower and $upper are [$low getOrient] and [$high getOrient], expected MX below R0"
      incr orientation_faults
    }
    set gap [microns [expr {[[$high getBBox] yMin] - [[$low getBBox] yMax]}]]
    if {abs($gap - $channel) > 1.0} {
      fail [format "channel between %s and %s is %.1f um, expected %d" $lower $upper $gap $channel]
      incr orientation_faults
    }
  }
  set lb2 [find_macro $macros u_lb2]
  if {[$lb2 getOrient] ne "MX"} {
    fail "u_lb2 is [$lb2 getOrient], expected MX"
    incr orientation_faults
  }
  foreach inst $macros {
    if {[$inst getOrient] ni {R0 MX}} {
      fail "[$inst getName] is rotated ([$inst getOrient])"
      incr orientation_faults
    }
  }
  if {!$orientation_faults} {
    pass "macros stand in facing pairs, MX below R0, with their channels"
  }

  # --------------------------------------------------------------------------
  # Keep-outs
  # --------------------------------------------------------------------------

  # Rows and blockages keep every stage out of the halos. Cells are judged
  # once placement is legal, since global placement may still overlap them.
  set legal [expr {![catch {check_placement} message]}]
  set intruders {}
  foreach inst $macros {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    set keepout [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    foreach row [$block getRows] {
      if {[overlap $keepout [box [$row getBBox]]] > 0} {
        lappend intruders "row [$row getName] in the halo of [$inst getName]"
      }
    }
    set covered 0
    foreach blockage [$block getBlockages] {
      lassign [box [$blockage getBBox]] bx0 by0 bx1 by1
      if {$bx0 <= [lindex $keepout 0] && $by0 <= [lindex $keepout 1] &&
          $bx1 >= [lindex $keepout 2] && $by1 >= [lindex $keepout 3] && ![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend intruders "no placement blockage over the halo of [$inst getName]"
    }
    if {!$legal} continue
    foreach cell $cells {
      if {[overlap $keepout [box [$cell getBBox]]] > 0} {
        lappend intruders "[$cell getName] in the halo of [$inst getName]"
      }
    }
  }
  if {[llength $intruders]} {
    fail "[llength $intruders] keep-out faults, first [lindex $intruders 0]"
  } elseif {$legal} {
    pass "no row or cell within 10 um of a macro, and every halo blocked"
  } else {
    pass "no row within 10 um of a macro, and every halo blocked (cells not judged before legalization)"
  }

  # --------------------------------------------------------------------------
  # Region density
  # --------------------------------------------------------------------------

  # Regions of the floorplan, from the placed macros: the west strip, each
  # macro pair with its channel, LB2 with the channel above it, the centre
  # strip and the two northern corners.
  set west_x0 $core_x1
  set west_x1 $core_x0
  set east_x0 $core_x1
  foreach inst $macros {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < ($core_x0 + $core_x1) / 2} {
      set west_x0 [expr {min($west_x0, $x0)}]
      set west_x1 [expr {max($west_x1, $x1)}]
    } else {
      set east_x0 [expr {min($east_x0, $x0)}]
    }
  }
  proc pair_region {macros lower upper halo} {
    set low  [box [[find_macro $macros $lower] getBBox]]
    set high [box [[find_macro $macros $upper] getBBox]]
    return [list [expr {min([lindex $low 0], [lindex $high 0]) - $halo}] [expr {[lindex $low 1] - $halo}] \
                 [expr {max([lindex $low 2], [lindex $high 2]) + $halo}] [expr {[lindex $high 3] + $halo}]]
  }
  set lb2_box  [box [$lb2 getBBox]]
  set lb2_top  [expr {[lindex $lb2_box 3] + 150 * $::units}]
  set rm1_top  [expr {[lindex [box [[find_macro $macros u_rm1] getBBox]] 3] + $halo}]
  set regions [list \
    "west strip" [list $core_x0 $core_y0 [expr {$west_x0 - $halo}] $core_y1] \
    "FB pair"    [pair_region $macros u_fb0 u_fb1 $halo] \
    "RB pair"    [pair_region $macros u_rb0 u_rb1 $halo] \
    "RM pair"    [pair_region $macros u_rm0 u_rm1 $halo] \
    "north-west" [list [expr {$west_x0 - $halo}] $rm1_top [expr {$west_x1 + $halo}] $core_y1] \
    "centre"     [list [expr {$west_x1 + $halo}] $core_y0 [expr {$east_x0 - $halo}] $core_y1] \
    "LB0/LB1"    [pair_region $macros u_lb0 u_lb1 $halo] \
    "LB2"        [list [expr {$east_x0 - $halo}] [expr {[lindex $lb2_box 1] - $halo}] $core_x1 $lb2_top] \
    "north-east" [list [expr {$east_x0 - $halo}] $lb2_top $core_x1 $core_y1]]

  set dense 0
  foreach {name region} $regions {
    set free 0.0
    foreach row [$block getRows] {
      set free [expr {$free + [overlap $region [box [$row getBBox]]]}]
    }
    set used 0.0
    foreach cell $cells {
      set used [expr {$used + [overlap $region [box [$cell getBBox]]]}]
    }
    if {$free <= 0} {
      fail "region $name holds no rows"
      continue
    }
    set density [expr {100.0 * $used / $free}]
    puts [format "      %-11s %6.1f%% of %8.0f um2" $name $density [expr {$free / $::units / $::units}]]
    if {$density >= 65.0} {
      fail [format "region %s is %.1f%% dense, limit 65%%" $name $density]
      incr dense
    }
  }
  if {!$dense} {
    pass "every region under 65% standard-cell density"
  }

  # --------------------------------------------------------------------------
  # Pin sides
  # --------------------------------------------------------------------------

  # Edge and span of each interface, in um of the provisional 2,197 x 1,464
  # core, scaled to the real one.
  set scale_x [expr {double($core_x1 - $core_x0) / $::units / 2197.0}]
  set scale_y [expr {double($core_y1 - $core_y0) / $::units / 1464.0}]
  set interfaces {
    {link_tx_* tx_word_clk tx_rst_n}                 west    60  400
    {link_rx_* rx_word_clk rx_rst_n}                 west   420  760
    {panel_* pix_clk pix_rst_n}                      east  1050 1400
    {s_axi_* irq core_clk axi_clk core_rst_n axi_rst_n} south 900 1400
    {scan_en test_mode scan_in* scan_out*}           north  900 1400
  }
  set misplaced {}
  set pins 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
            lappend misplaced "$name on [[$shape getTechLayer] getName]"
          }
        }
      }
      continue
    }
    set found 0
    foreach {patterns edge low high} $interfaces {
      if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
      set found 1
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          lassign [box $shape] x0 y0 x1 y1
          set layer [[$shape getTechLayer] getName]
          switch $edge {
            west  { set on [expr {$x0 == [lindex $die 0]}]; set at [expr {($y0 + $y1) / 2.0 - $core_y0}]; set scale $scale_y }
            east  { set on [expr {$x1 == [lindex $die 2]}]; set at [expr {($y0 + $y1) / 2.0 - $core_y0}]; set scale $scale_y }
            south { set on [expr {$y0 == [lindex $die 1]}]; set at [expr {($x0 + $x1) / 2.0 - $core_x0}]; set scale $scale_x }
            north { set on [expr {$y1 == [lindex $die 3]}]; set at [expr {($x0 + $x1) / 2.0 - $core_x0}]; set scale $scale_x }
          }
          set at [expr {$at / $::units / $scale}]
          if {!$on || $at < $low - 1 || $at > $high + 1} {
            lappend misplaced [format "%s at %.0f um on %s, expected %s %d to %d" $name $at $layer $edge $low $high]
          }
          if {$layer ni {Metal2 Metal3}} {
            lappend misplaced "$name on $layer"
          }
          incr pins
        }
      }
    }
    if {!$found} {
      lappend misplaced "$name belongs to no interface"
    }
  }
  if {[llength $misplaced]} {
    fail "[llength $misplaced] pins off their edge, first [lindex $misplaced 0]"
  } else {
    pass "$pins pins on their interface's edge and span, on Metal2 and Metal3"
  }

  # --------------------------------------------------------------------------
  # Scan
  # --------------------------------------------------------------------------

  set plain {}
  set scan_flops {}
  foreach inst $cells {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm GATE] ne "NULL"} continue
    if {[$master findMTerm SCD] eq "NULL"} {
      lappend plain [$inst getName]
    } else {
      lappend scan_flops $inst
    }
  }
  if {[llength $plain]} {
    fail "[llength $plain] flops are not scan flops, first [lindex $plain 0]"
  } else {
    pass "[llength $scan_flops] flops, all scan flops"
  }

  set domain_of {}
  foreach clock {core_clk axi_clk rx_word_clk tx_word_clk pix_clk} {
    foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
      dict set domain_of [sta::sta_to_db_inst $register] $clock
    }
  }

  # A chain runs from scan_in through each flop's SCD and Q to scan_out,
  # through any buffers that repair put between them.
  proc next_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
          lappend pending [[$inst findITerm X] getNet]
        } else {
          lappend loads $iterm
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads $bterm
      }
    }
    return $loads
  }

  set visited {}
  set chain_faults {}
  for {set chain 0} {$chain < 12} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clocks {}
    set length 0
    set last ""
    while 1 {
      set next ""
      foreach load [next_loads $net] {
        if {[string match *dbBTerm* $load]} {
          if {[$load getName] eq "scan_out\[$chain\]"} { set next end }
        } elseif {[[$load getMTerm] getName] eq "SCD"} {
          set next [$load getInst]
        }
      }
      if {$next eq "" || $next eq "end"} break
      if {[dict exists $visited $next]} {
        lappend chain_faults "chain $chain passes [$next getName] twice"
        break
      }
      dict set visited $next $chain
      dict set clocks [dict get $domain_of $next] 1
      set last $next
      incr length
      set net [[$next findITerm Q] getNet]
    }
    if {$next ne "end"} {
      lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[dict size $clocks] != 1} {
      lappend chain_faults "chain $chain spans the clocks [dict keys $clocks]"
    }
    if {$last ne "" && [string match *stage1* [$last getName]]} {
      lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
    puts [format "      chain %2d %-12s %5d flops" $chain [dict keys $clocks] $length]
  }
  if {[dict size $visited] != [llength $scan_flops]} {
    lappend chain_faults "[expr {[llength $scan_flops] - [dict size $visited]}] scan flops are on no chain"
  }
  if {[llength $chain_faults]} {
    foreach fault $chain_faults {
      fail $fault
    }
  } else {
    pass "12 chains cover every scan flop, each in one clock domain"
  }

  # --------------------------------------------------------------------------
  # Routing layers
  # --------------------------------------------------------------------------

  set settings 0
  foreach script [glob [file join $flow_dir *.tcl]] {
    set stream [open $script]
    foreach line [split [read $stream] "\n"] {
      if {![regexp {^\s*set_routing_layers\s} $line]} continue
      incr settings
      foreach {option range} [lrange $line 1 end] {
        if {[lindex [split $range -] end] ne "Metal5"} {
          fail "[file tail $script] routes $option up to [lindex [split $range -] end]"
        }
      }
    }
    close $stream
  }
  if {!$settings} {
    fail "no set_routing_layers in the flow"
  }
  set top 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
          incr top
        }
      }
    }
  }
  if {$top} {
    fail "$top supply shapes on TopMetal2"
  } else {
    pass "signals routed on Metal2 to Metal5 in $settings settings, no supply on TopMetal2"
  }
}

if {[catch run_check message]} {
  fail "check could not run: $message"
}
if {[llength $failures]} {
  puts "floorplan check FAILED: [llength $failures] failures"
  exit 1
}
puts "floorplan check passed"
