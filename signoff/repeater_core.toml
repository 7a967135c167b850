include = "signoff/repeater_core.limits.toml"
design  = "design.json"


[files]
synth = "build/flow/results/1_synth.v"
odb   = "build/flow/results/final.odb"
gds   = "build/flow/results/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
