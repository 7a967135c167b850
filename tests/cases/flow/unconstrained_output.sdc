# ============================================================================
# unconstrained_output.sdc
# Functional constraints with one panel output left untimed
# ============================================================================

source [file join [file dirname [info script]] .. .. .. constraints func.sdc]

unset_output_delay -clock pix_clk [get_ports panel_de]
