# repeater_core: limits of the specification

kind = "block"
kit  = "ihp-sg13g2"

# Planned size is 32,000 logic cells; 1.5 x 42,700 = 64,050 is the ceiling, twice the plan.
cells = 42700

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Functional mode clocks

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 17.39
uncertainty_ns = [0.05, 0.522]

[[timing.clock]]
name           = "rx_word_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = "tx_word_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = "pix_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

# Scan shift: every clock at 25 MHz

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets, functional mode

[[timing.port]]
name      = "link_rx_*"
modes     = ["func"]
input_ns  = [0.6, 6.5]

[[timing.port]]
name      = "link_tx_*"
modes     = ["func"]
output_ns = [-0.5, 6.5]

[[timing.port]]
name      = "panel_*"
modes     = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 7.0]

# Decoder throughput, one group a cycle at 115 MHz

[[goal]]
figure = "bench_decoder_mpixel_per_s"
min    = 345.0
