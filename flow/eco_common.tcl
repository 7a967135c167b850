# ============================================================================
# eco_common.tcl
# Procedures of the two ECO stages: extraction, figures and placement
# ============================================================================
# Parasitics of a database file, one SPEF per corner, read into this
# session. Extraction runs in a session of its own, because it rewrites the
# wires of the database that it runs on and drops the router's patches. Vias
# get the resistance of the technology LEF, since the platform's wire model
# leaves a tenth of it in the database, and the capacitance is scaled to the
# kit's maximum and minimum RC sets as in the sign-off extraction.
proc read_extracted {odb label} {
  global platform_dir reports_dir

  set script [list "read_db $odb"]
  set lef [open $platform_dir/lef/sg13g2_tech.lef]
  set layer ""
  while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER (\S+)} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s+TYPE\s+CUT} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s+RESISTANCE ([\d.]+)} $line -> ohms]} {
      lappend script "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
    } elseif {[regexp "^END $layer\\s*$" $line]} {
      set layer ""
    }
  }
  close $lef

  set raw $reports_dir/5_4_eco_$label.spef
  file delete $raw
  lappend script "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules" \
    "write_spef $raw"
  set channel [open $reports_dir/5_4_eco_extract_$label.tcl w]
  puts $channel [join $script "\n"]
  close $channel
  exec openroad -no_init -exit -threads [ord::thread_count] \
    $reports_dir/5_4_eco_extract_$label.tcl >& $reports_dir/5_4_eco_extract_$label.log

  set text ""
  if {[file exists $raw]} {
    set channel [open $raw]
    set text [read $channel]
    close $channel
    file delete $raw
  }
  if {[string first "*D_NET" $text] < 0} {
    error "eco: extraction of $odb found no routed net, see $reports_dir/5_4_eco_extract_$label.log"
  }

  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $reports_dir/5_4_eco_${label}_$corner.spef
    set channel [open $spef w]
    puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $channel
    read_spef -corner $corner $spef
    file delete $spef
  }
  report_parasitic_annotation
}

# Worst slack, total negative slack and the pins over their slew,
# capacitance and fanout limits at each corner, under the constraints of one
# mode
proc report_figures {label mode} {
  global reports_dir figures
  foreach corner {slow fast} {
    set row [list [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    foreach check {max_slew max_capacitance max_fanout} {
      set file $reports_dir/5_4_eco_${label}_${mode}_${corner}_$check.rpt
      report_check_types -scenes $corner -$check -violators -digits 3 > $file
      set channel [open $file]
      lappend row [regexp -all {\(VIOLATED\)} [read $channel]]
      close $channel
    }
    dict set figures $label $mode $corner $row
    puts [format "eco: %-6s %-5s %-5s setup %8.3f %10.3f  hold %8.3f %10.3f  slew %4d  cap %4d  fanout %4d" \
      $label $mode $corner {*}$row]
  }
}

proc report_summary {file} {
  global figures
  set lines [list [format "%-7s %-6s %-6s %9s %11s %9s %11s %6s %6s %6s" \
    stage mode corner setup_wns setup_tns hold_wns hold_tns slew cap fanout]]
  dict for {label modes} $figures {
    dict for {mode corners} $modes {
      dict for {corner row} $corners {
        lappend lines [format "%-7s %-6s %-6s %9.3f %11.3f %9.3f %11.3f %6d %6d %6d" $label $mode $corner {*}$row]
      }
    }
  }
  set channel [open $file w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}

# Master, location and orientation of every cell, by name
proc placement {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Names of the signal nets with two or more pins and no detailed wires
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend names [$net getName]
  }
  return $names
}

# Before detailed routing: every signal net without wires is one that the
# stage routes again (a dictionary by name) or one in the list of those
# without wires before the repair, and every net to route with two or more
# pins has guides. Anything else stops the stage.
proc check_unrouted {before reroute} {
  set block [ord::get_db_block]
  set earlier [dict create]
  foreach name $before {
    dict set earlier $name 1
  }
  set unrouted [unrouted_nets]
  set others {}
  foreach name $unrouted {
    if {![dict exists $reroute $name] && ![dict exists $earlier $name]} {
      lappend others $name
    }
  }
  set unguided {}
  dict for {name net} $reroute {
    set net [$block findNet $name]
    if {$net eq "NULL"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} {
      lappend unguided $name
    }
  }
  puts "eco: [llength $unrouted] signal nets without wires before detailed routing,\
    [dict size $reroute] to route again, [llength $before] without wires before the repair"
  if {[llength $others] > 0} {
    error "eco: [llength $others] nets without wires that are not to be routed again,\
      such as [lrange $others 0 9]"
  }
  if {[llength $unguided] > 0} {
    error "eco: [llength $unguided] nets to route again without guides, such as [lrange $unguided 0 9]"
  }
}
