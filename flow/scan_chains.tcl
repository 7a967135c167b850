# ============================================================================
# scan_chains.tcl
# Scan chain stitching by placed location
# ============================================================================

# Chains follow the ports' clock map in the constraints: scan_in[0] to
# scan_in[7] on core_clk, then axi_clk, rx_word_clk, tx_word_clk and pix_clk.
set chain_clocks {
  core_clk    {0 1 2 3 4 5 6 7}
  axi_clk     {8}
  rx_word_clk {9}
  tx_word_clk {10}
  pix_clk     {11}
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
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

set domain_of {}
dict for {clock chains} $chain_clocks {
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst findITerm SCD] eq "NULL"} {
      error "[$inst getName] is no scan flop"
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
# Order and connection
# ----------------------------------------------------------------------------

# Flops are taken in 100 um bands from the south, west to east and back, so
# each chain stays local.
set band [expr {100 * $units}]

# The scan enable port drives one input buffer, whose output feeds the flops
set loads [[port_net $block scan_en] getITerms]
if {[llength $loads] != 1} {
  error "scan_en drives [llength $loads] pins, expected its input buffer alone"
}
set scan_enable [[[[lindex $loads 0] getInst] findITerm X] getNet]

dict for {clock chains} $chain_clocks {
  set keyed {}
  dict for {inst owner} $domain_of {
    if {$owner ne $clock} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

  set count [llength $chains]
  set length [expr {([llength $ordered] + $count - 1) / $count}]
  foreach chain $chains {
    set members [lrange $ordered 0 [expr {$length - 1}]]
    set ordered [lrange $ordered $length end]

    # A chain must not end on a synchronizer's first stage, which would
    # then drive a port.
    set last [lindex $members end]
    if {[string match *stage1* [$last getName]]} {
      set index [lsearch -not -glob [lreverse [lmap inst $members {$inst getName}]] *stage1*]
      set keep [lindex $members end-$index]
      set members [concat [lreplace $members end-$index end-$index] [list $keep]]
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
      set previous [output_net $block $inst]
    }

    # The RTL ties scan_out low, and the tie cell goes with the old net.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tied [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
      odb::dbNet_destroy $tied
    }
    puts [format "scan chain %2d  %-12s %5d flops" $chain $clock [llength $members]]
  }
}
