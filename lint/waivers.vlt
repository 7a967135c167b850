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
