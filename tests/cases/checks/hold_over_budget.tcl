# ============================================================================
# hold_over_budget.tcl
# Final database with delay cells past the hold budget
# ============================================================================

read_db $::env(CHECK_ODB)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set units  [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
}

# Unplaced hold cells of 9% of the standard-cell area
set each [expr {double([$master getWidth]) * [$master getHeight]}]
set count [expr {int(ceil(0.09 * $cell_area / $each))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master hold[expr {900000 + $index}]
}
write_db $::env(CHECK_BAD_ODB)
