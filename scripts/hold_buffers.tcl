# ============================================================================
# hold_buffers.tcl
# Hold-buffer area per clock domain
# ============================================================================

set odb   $::env(CHECK_ODB)
set repo  [file normalize [file join [file dirname [info script]] ..]]
set limit 0.08

set platform_dir /opt/orfs/flow/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
foreach path [list $odb $repo/constraints/func.sdc] {
  if {![file exists $path]} {
    puts "FAIL hold_buffers: $path not found"
    exit 1
  }
}

read_liberty $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}
read_db $odb
set ::clock_tree_built 1
read_sdc $repo/constraints/func.sdc

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clocks {core_clk axi_clk rx_word_clk tx_word_clk pix_clk}

proc area {inst} {
  global units
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# ----------------------------------------------------------------------------
# Standard-cell area
# ----------------------------------------------------------------------------

# Fill and antenna cells carry no logic and are left out
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [area $inst]}]
}

# ----------------------------------------------------------------------------
# Clock of each capturing pin
# ----------------------------------------------------------------------------

# A register pin belongs to its register's clock. A macro input belongs to
# the clock of its port, A_ or B_, as the macro's clock pin on that port.
set register_clock [dict create]
foreach clock $clocks {
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    dict set register_clock [[sta::sta_to_db_inst $register] getName] $clock
  }
}

proc macro_port_clock {inst pin} {
  set port [string index $pin 0]
  set clock_pin [get_pins -quiet "[$inst getName]/${port}_CLK"]
  if {$clock_pin eq ""} {
    return ""
  }
  set names [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
  return [lindex $names 0]
}

# An output port belongs to the clock of its interface or scan chain
proc port_clock {port} {
  set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
                    axi_clk rx_word_clk tx_word_clk pix_clk}
  if {[regexp {^scan_out\[([0-9]+)\]$} $port -> chain]} {
    return [lindex $chain_clocks $chain]
  }
  foreach {pattern clock} {link_tx_* tx_word_clk panel_* pix_clk s_axi_* axi_clk irq axi_clk} {
    if {[string match $pattern $port]} {
      return $clock
    }
  }
  return ""
}

# Domains reached from a buffer's output through further buffers
proc buffer_domains {inst} {
  global register_clock
  set domains {}
  set pending [list [[$inst findITerm X] getNet]]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        lappend pending [[$load findITerm X] getNet]
      } elseif {[$master isBlock]} {
        lappend domains [macro_port_clock $load $pin]
      } elseif {[dict exists $register_clock [$load getName]]} {
        lappend domains [dict get $register_clock [$load getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend domains [port_clock [$bterm getName]]
    }
  }
  return [lsort -unique [lsearch -all -inline -not $domains ""]]
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# The resizer names every hold buffer it inserts hold<N>
set totals [dict create]
foreach name [concat $clocks mixed unknown] {
  dict set totals $name 0.0
}
set count 0
foreach inst [$block getInsts] {
  if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
  incr count
  set domains [buffer_domains $inst]
  if {[llength $domains] == 0} {
    set domain unknown
  } elseif {[llength $domains] == 1} {
    set domain [lindex $domains 0]
  } else {
    set domain mixed
  }
  dict set totals $domain [expr {[dict get $totals $domain] + [area $inst]}]
}

set hold_area [tcl::mathop::+ {*}[dict values $totals]]
dict for {domain value} $totals {
  puts [format "%-36s %.1f" hold_buffer_area_${domain}_um2 $value]
}
puts [format "%-36s %d"   hold_buffer_count $count]
puts [format "%-36s %.1f" hold_buffer_area_um2 $hold_area]
puts [format "%-36s %.1f" standard_cell_area_um2 $cell_area]
puts [format "%-36s %.2f" hold_buffer_area_pct [expr {100.0 * $hold_area / $cell_area}]]

if {$cell_area <= 0} {
  puts "FAIL hold_buffers: no standard cells in $odb"
  exit 1
}
if {$hold_area > $limit * $cell_area} {
  puts [format "FAIL hold_buffers: %.2f%% of standard-cell area, limit %.0f%%" \
    [expr {100.0 * $hold_area / $cell_area}] [expr {100 * $limit}]]
  exit 1
}
puts "PASS hold_buffers"
