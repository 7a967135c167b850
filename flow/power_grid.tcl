# ============================================================================
# power_grid.tcl
# Supply connections and power grid
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/2_2_scan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}      -power
add_global_connection -net VSS -pin_pattern {^VSS$}      -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# TopMetal1 straps carry the block's supply pins. TopMetal2 belongs to the
# chip and stays empty. The Metal1 rails reach the TopMetal1 straps through
# via stacks. Metal5 runs parallel to the rails and could not join them, so
# it carries straps only over the SRAMs and is otherwise left to signals.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 5.00 -pitch 75.60 -offset 20.00

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Metal5
# straps cross them at a pitch that reaches the short VDD! section at the
# macro's pin edge as well as the VDDARRAY! section above it.
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE -halo {10 10 10 10} \
  -orient {R0 MX}

add_pdn_stripe  -grid sram -layer Metal5 -width 1.60 -pitch 12.60 -offset 3.15

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $results_dir/2_3_grid.odb
