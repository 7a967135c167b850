# ============================================================================
# setup.tcl
# Kit views, corners and wire models for every stage
# ============================================================================

set platform_dir /opt/orfs/flow/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
set results_dir  $::env(FLOW_RESULTS)
set reports_dir  $::env(FLOW_REPORTS)
set sdc_dir      $::env(FLOW_CONSTRAINTS)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The kit's fast SRAM view is characterized at -55 C, the nearest that it
# ships to the -40 C fast corner.
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}

