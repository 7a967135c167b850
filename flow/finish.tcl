# ============================================================================
# finish.tcl
# Final database, netlist and GDS
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/5_4_eco.odb

# Every cell that a later stage added is tied to the supply nets, and a net
# that carries the name of an instance (insert_buffer names both alike) is
# renamed, since a netlist reader refuses the clash.
global_connect
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# The database and DEF are written before any extraction, which would drop
# the router's patches.
write_db      $results_dir/final.odb
write_def     $results_dir/final.def
write_verilog $results_dir/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Vias take the resistance of the technology LEF, since the platform's wire
# model leaves a tenth of it in the database. The kit's rules hold only
# their nominal model, so each corner's file scales the capacitance to the
# kit's maximum (slow) and minimum (fast) RC sets, as the sign-off
# extraction does. final.spef keeps the nominal wires.
set lef [open $platform_dir/lef/sg13g2_tech.lef]
set layer ""
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER (\S+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s+TYPE\s+CUT} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^\s+RESISTANCE ([\d.]+)} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  } elseif {[regexp "^END $layer\\s*$" $line]} {
    set layer ""
  }
}
close $lef

foreach name {final final_slow final_fast} {
  file delete $results_dir/$name.spef
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef

set channel [open $results_dir/final.spef]
set text [read $channel]
close $channel
if {[string first "*D_NET" $text] < 0 || [string first "*C_UNIT 1 PF" $text] < 0} {
  error "extraction wrote no parasitics"
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  set channel [open $results_dir/final_$corner.spef w]
  puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $channel
}
unset text

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

set orfs_util /opt/orfs/flow/util
set gds_dir   $results_dir/gds
file mkdir $gds_dir

# The technology file names every LEF by its full path, so the DEF may be
# read from any folder without losing its vias.
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach sram $srams {
  lappend lefs $sram_dir/lef/$sram.lef
  lappend gds_files $sram_dir/gds/$sram.gds
}

exec python3 $orfs_util/generate_klayout_tech.py \
  --template $platform_dir/sg13g2.lyt --output $gds_dir/repeater_core.lyt \
  --lef-files {*}$lefs --reference-dir $gds_dir --map-files $platform_dir/sg13g2.map

# The SRAM LEFs name bit-cell kit cells that their GDS leaves empty on purpose
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}

exec klayout -zz -rd design_name=repeater_core \
  -rd in_def=$results_dir/final.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=$results_dir/final.gds \
  -rd tech_file=$gds_dir/repeater_core.lyt \
  -rd layer_map=$platform_dir/sg13g2.map \
  -r $orfs_util/def2stream.py >@ stdout 2>@ stderr
