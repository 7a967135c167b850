// ============================================================================
// waivers.vlt
// Lint waivers for the RTL
// ============================================================================

`verilator_config

// Port A of these macros only writes, so its read data stays open
lint_off -rule PINCONNECTEMPTY -file "*rtl/rate_buffer.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/frame_buffer.sv"

// Assertions are disabled by the crossing clears, which the linter reports as mixed use
lint_off -rule SYNCASYNCNET -file "*rtl/*.sv"

// The kit's cell models are read only to resolve instances
lint_off -file "/opt/pdk/*"

// Storage written by several gated clocks, one per byte lane or group
lint_off -rule MULTIDRIVEN -file "*rtl/axi_regs.sv"
lint_off -rule MULTIDRIVEN -file "*rtl/rate_model.sv"
lint_off -rule MULTIDRIVEN -file "*rtl/repeater_core.sv"
lint_off -rule MULTIDRIVEN -file "*rtl/pixel_out.sv"

// Scan chains are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/repeater_core.sv" -match "*scan_in*"
