# ============================================================================
# scan_stitch.tcl
# Scan chains by clock domain and placed location
# ============================================================================

# Chain numbers by clock, as the shift constraints time the scan ports
set chain_clocks {
  core_clk    {0 1 2 3 4 5 6 7}
  axi_clk     {8}
  rx_word_clk {9}
  tx_word_clk {10}
  pix_clk     {11}
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

set domain_of [dict create]
dict for {clock chains} $chain_clocks {
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst findITerm SCD] eq "NULL"} {
      error "[$inst getName] on $clock has no scan input"
    }
    if {[dict exists $domain_of $inst]} {
      error "[$inst getName] is clocked by [dict get $domain_of $inst] and $clock"
    }
    dict set domain_of $inst $clock
  }
}

foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $domain_of $inst]} {
    error "scan flop [$inst getName] is clocked by none of the chain clocks"
  }
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# A first stage takes its D from another domain or from a port, or is the
# first flop of a synchronizer wrapper. A chain must not end on one, because
# its output would then reach the scan port as well as the second stage.
proc first_stage {inst domain_of} {
  if {[string match *stage1* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[dict exists $domain_of $driver] && [dict get $domain_of $driver] ne [dict get $domain_of $inst]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Order and connection
# ----------------------------------------------------------------------------

# The scan enable port feeds one input buffer, and the buffer feeds the flops
set loads [[scan_port_net $block scan_en] getITerms]
if {[llength $loads] != 1} {
  error "scan_en drives [llength $loads] pins, expected one input buffer"
}
set scan_enable [[[[lindex $loads 0] getInst] findITerm X] getNet]

# Flops are taken in 60 um bands from the south, west to east in even bands
# and back in odd ones, and each domain's run is cut into its chains.
set band [expr {60 * $units}]

dict for {clock chains} $chain_clocks {
  set keyed {}
  dict for {inst owner} $domain_of {
    if {$owner ne $clock} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  if {[llength $ordered] < [llength $chains]} {
    error "$clock has [llength $ordered] scan flops for [llength $chains] chains"
  }

  set count [llength $chains]
  set total [llength $ordered]
  set start 0
  foreach chain $chains {
    set end [expr {(($chain - [lindex $chains 0] + 1) * $total) / $count - 1}]
    set members [lrange $ordered $start $end]
    set start [expr {$end + 1}]

    # Swap a first stage at the end with the nearest flop before it that is not one
    set last [expr {[llength $members] - 1}]
    if {[first_stage [lindex $members $last] $domain_of]} {
      set swap -1
      for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $members $index] $domain_of]} {
          set swap $index
          break
        }
      }
      if {$swap < 0} {
        error "scan chain $chain holds only synchronizer first stages"
      }
      set moved [lindex $members $swap]
      set members [lreplace $members $swap $swap [lindex $members $last]]
      set members [lreplace $members $last $last $moved]
      puts "scan chain $chain ends on [$moved getName] in place of a first stage"
    }

    set previous [scan_port_net $block "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
      set previous [scan_output_net $block $inst]
    }

    # The RTL ties scan_out low. The tie cell goes with its net.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tied [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set pins [$tied getITerms]
      if {[llength $pins] == 1 && [string match sg13g2_tie* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $pins 0] getInst]
        odb::dbNet_destroy $tied
      }
    }
    puts [format "scan chain %2d  %-12s %5d flops" $chain $clock [llength $members]]
  }
}
