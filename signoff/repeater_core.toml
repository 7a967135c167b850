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

# Drivers and loads of the ports, as the constraints set them
[[timing.port]]
name   = "*"
driver = "sg13g2_buf_4"

[[timing.port]]
name    = "link_tx_*"
load_ff = 20

[[timing.port]]
name    = "panel_*"
load_ff = 20

[[timing.port]]
name    = "s_axi_*"
load_ff = 10

[[timing.port]]
name    = "irq"
load_ff = 10

# Scan ports, 30% of the chain clock's period outside the block
[[timing.port]]
name      = "scan_in*"
input_pct = [0, 30]

[[timing.port]]
name       = "scan_out*"
output_pct = [0, 30]
load_ff    = 10

# Shift mode keeps the functional budgets on the functional ports
[[timing.port]]
name     = "link_rx_*"
modes    = ["shift"]
input_ns = [0.6, 6.5]

[[timing.port]]
name      = "link_tx_*"
modes     = ["shift"]
output_ns = [-0.5, 6.5]

[[timing.port]]
name      = "panel_*"
modes     = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 7.0]
