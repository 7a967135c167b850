# ============================================================================
# skew_schedule.tcl
# Scheduled clock arrivals of macro pins and register groups
# ============================================================================

# Targets are late arrivals at the slow corner in ns, with the constraints'
# derates, measured from the clock port. Each group is driven by its own
# buffer beside its pins and taken off the register tree. A group marked
# "launch repeated" is fed from its tap through buf_16 repeaters, so that
# its long wire times the same on the router's layers as at the tree stage.

set skew_schedule {
  line_buffer_y_co {
    clock  core_clk
    pins   {*u_lb0/u_macro/A_CLK *u_lb1/u_macro/A_CLK}
    target 1.10
    launch repeated
    path   "LB0 and LB1 read data into the R1 capture register, and their input hold"
  }
  line_buffer_cg {
    clock  core_clk
    pins   {*u_lb2/u_macro/A_CLK}
    target 1.35
    launch repeated
    path   "LB2 read data into the R1 capture register, and its input hold"
  }
  rate_buffer_read {
    clock  core_clk
    pins   {*u_rb0/u_macro/B_CLK *u_rb1/u_macro/B_CLK}
    target 1.05
    path   "RB read data into the F1 prefetch window"
  }
  rate_model {
    clock  core_clk
    pins   {*u_rm0/u_macro/A_CLK *u_rm0/u_macro/B_CLK *u_rm1/u_macro/A_CLK *u_rm1/u_macro/B_CLK}
    target 1.40
    launch repeated
    path   "RM read data through the C3 update into the C4 result register"
  }
  rate_buffer_write {
    clock  rx_word_clk
    pins   {*u_rb0/u_macro/A_CLK *u_rb1/u_macro/A_CLK}
    target 0.70
    path   "input hold of the RB write port from the link receiver"
  }
  frame_buffer_write {
    clock  rx_word_clk
    pins   {*u_fb0/u_macro/A_CLK *u_fb1/u_macro/A_CLK}
    target 0.80
    path   "input hold of the FB write port from the link receiver"
  }
  frame_buffer_read {
    clock  tx_word_clk
    pins   {*u_fb0/u_macro/B_CLK *u_fb1/u_macro/B_CLK}
    target 0.60
    path   "input hold of the FB read port from the forwarding pipeline"
  }
}
