include = "signoff/repeater_core.limits.toml"
design  = "design.json"

# axi_clk is core_clk divided by two in the chip PLL, rising edges aligned
related_clocks = [["core_clk", "axi_clk"]]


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

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into twelve chains after synthesis"
