# ============================================================================
# detail_place.tcl
# Legalization, setup repair and placed timing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] buffer_chains.tcl]

read_db $results_dir/3_1_global_place.odb
read_sdc $sdc_dir/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The RTL instantiates its own clock gates from sg13g2_slgcp_1, and these
# stay in place. The resizer must not add more of them.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# The partial blockages held global placement's density in the channels and
# gaps. The legalizer takes any blockage as a keep-out and failed on 1,780
# cells inside them, so they are removed first. The hard ones, over the
# macro halos and the rowless gaps, stay for the clock tree stage, whose
# buffer placement avoids blockages and macros: in pass4's first tree, with
# every blockage gone, a gated-clock buffer placed in the gap between u_lb1
# and u_lb2 was legalized 600 um from its sinks (insertion 3.06 ns).
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

detailed_placement
optimize_mirroring

# Setup repair is capped in moves, because paths that miss by whole periods
# need RTL changes and further moves on them only add area.
estimate_parasitics -placement
repair_timing -setup -sequence "sizeup,swap,buffer" -max_iterations 3000
remove_buffer_chains "detail place"
detailed_placement

check_placement

# New buffers and tie cells join the supply nets
global_connect

write_db $results_dir/3_2_detail_place.odb
