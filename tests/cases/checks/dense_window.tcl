# ============================================================================
# dense_window.tcl
# Final database with one window packed past the density limit
# ============================================================================

read_db $::env(CHECK_ODB)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_16]
set units  [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]

# 100 um square of buffers at the core's south-west corner, over the rows
set x0 [expr {[$core xMin] + 5 * $units}]
set y0 [expr {[$core yMin] + 5 * $units}]
set step_x [$master getWidth]
set step_y [$master getHeight]
for {set x 0} {$x < 90 * $units} {incr x $step_x} {
  for {set y 0} {$y < 90 * $units} {incr y $step_y} {
    set inst [odb::dbInst_create $block $master dense_[incr index]]
    $inst setLocation [expr {$x0 + $x}] [expr {$y0 + $y}]
    $inst setPlacementStatus PLACED
  }
}
write_db $::env(CHECK_BAD_ODB)
