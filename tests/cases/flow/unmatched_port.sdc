# ============================================================================
# unmatched_port.sdc
# Functional constraints plus a budget on a missing port
# ============================================================================

source [file join [file dirname [info script]] .. .. .. constraints func.sdc]

set_output_delay -clock pix_clk 4.5 [get_ports panel_blank]
