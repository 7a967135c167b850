# ============================================================================
# skew_schedule_off_target.tcl
# Skew schedule whose line buffer target is 0.4 ns early
# ============================================================================

source [file join [file dirname [info script]] .. .. .. flow skew_schedule.tcl]
dict set skew_schedule line_buffer_cg target \
  [expr {[dict get $skew_schedule line_buffer_cg target] - 0.4}]
