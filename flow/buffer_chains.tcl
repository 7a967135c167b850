# ============================================================================
# buffer_chains.tcl
# Removal of the resizer's rebuffer chains after setup repair
# ============================================================================
#
# repair_timing's buffer move strings rebuffer cells one behind the other on
# a path that it cannot mend: each cell drives one load, the next cell of
# the chain, within a few tens of microns. On the placed design of the QP
# lookahead candidate (run place-14), the worst core_clk path held 25
# sg13g2_buf_1 rebuffers in a row, about 2.8 ns, all within 60 um, and 248
# of the 509 rebuffer cells stood in such chains. Removing them took core_clk
# from -2.076 to -1.949 ns (TNS -342 to -176 ns), and a repair by sizing and
# swapping alone after it to -1.842 ns (TNS -85 ns); with the buffer move in
# that second repair, 131 new rebuffers came back and TNS stayed at -150 ns.
#
# A chain cell is a buffer that the buffer move inserted (its name holds
# 'rebuffer'), with exactly one load, whose driver or load is another such
# cell. Buffers that repair_design, the clock tree or hold repair inserted
# have other names and stay.

proc buffer_chain_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match *rebuffer* $name]} continue
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} continue
    set loads 0
    set chained 0
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      if {[string match *rebuffer* [[$iterm getInst] getName]]} {
        set chained 1
      }
    }
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [string match *rebuffer* [[$iterm getInst] getName]]} {
        set chained 1
      }
    }
    if {$loads == 1 && $chained} {
      lappend cells $name
    }
  }
  return $cells
}

# Removes the chain cells and repairs setup again by sizing and swapping
# only. remove_buffers strips every buffer of the design when its argument
# is empty or names nothing, so each name must match exactly one cell.
proc remove_buffer_chains {label} {
  set names [buffer_chain_cells]
  set cells {}
  foreach name $names {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      error "$label: rebuffer chain cell $name matches [llength $cell] cells"
    }
    lappend cells $cell
  }
  puts [format "%s: %d rebuffer chain cells removed, setup before %.3f ns (TNS %.3f)" \
    $label [llength $cells] [worst_slack -max] [total_negative_slack -max]]
  if {[llength $cells] == 0} {
    return 0
  }
  remove_buffers {*}$cells
  repair_timing -setup -sequence "sizeup,swap" -max_iterations 3000
  puts [format "%s: after removal and sizing, setup %.3f ns (TNS %.3f)" \
    $label [worst_slack -max] [total_negative_slack -max]]
  return [llength $cells]
}
