# dmap hold repair with the column's inputs timed early, used by the global-route stage and the post-route repair
#
# The flat column reads 10.4 ps less hold at its detector and pilot inputs than the block alone (pil_phase[5] at FF:
# +7.5 ps in the block, -2.9 ps flat, on the fourth layout), since the stack counts its budgets from an earlier mean
# arrival. So the inputs that the column's neighbours drive are timed margin ps early during the hold repair, which
# gives them that much more than the block's own margin, and their budgets are set back afterwards.
# With shift set, a second round repairs shift mode (scan_en and scan_mode at 1) with the same inputs early.
proc repair_hold_inputs_early {prefix margin buffer_percent shift} {
  unset_dont_use $::env(DMAP_HOLD_CELLS)
  set outside_core [at_mean_arrival clk_core]
  set outside_fab [at_mean_arrival clk_fab]
  set early [expr {-$margin}]
  set neighbour_inputs [get_ports -filter "direction == input" {det_* pil_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
  set_input_delay {*}$outside_core -min $early $neighbour_inputs
  set_input_delay {*}$outside_fab -min $early [get_ports {scan_in[7]}]
  puts "$prefix: [llength $neighbour_inputs] + 1 inputs timed $margin ps early for hold"
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $buffer_percent -verbose
  if {$shift} {
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $buffer_percent -verbose
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
  }
  set_dont_use $::env(DONT_USE_CELLS)
  set_input_delay {*}$outside_core -min 0 $neighbour_inputs
  set_input_delay {*}$outside_fab -min 0 [get_ports {scan_in[7]}]
}
