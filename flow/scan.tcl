# ============================================================================
# scan.tcl
# Scan flop replacement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/2_1_floorplan.odb
read_sdc $sdc_dir/func.sdc

# Flops are swapped before the power grid is built, since scan_replace
# crashes on a database that holds the grid. Chains are stitched after
# global placement.
scan_replace

write_db $results_dir/2_2_scan.odb
