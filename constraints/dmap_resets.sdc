# Core reset

set core_reset [get_ports rst_core_n]

if {$dmap_mode eq "func"} {
  # Give the pin a clk_core arrival of zero, so that the synchronizer's first stage is a timed endpoint; the bound below replaces its setup check.
  set outside [at_mean_arrival clk_core]
  set_input_delay {*}$outside 0 $core_reset
  # rst_core_n is asynchronous and reaches only the first stage of the core's synchronizer and the clears of the fab side's reset synchronizer, so it is bounded by one clk_core period with no hold check.
  set_max_delay 892.857 -ignore_clock_latency -from $core_reset
  # The synchronizers resolve both edges, so there is no hold requirement at the pin.
  set_false_path -hold -from $core_reset
} else {
  # In scan mode the pin drives the logic directly, so it is timed like any other clk_core input.
  set outside [at_mean_arrival clk_core]
  set_input_delay {*}$outside -min 0 $core_reset
  set_input_delay {*}$outside -max [expr {0.4 * $core_period}] $core_reset
}
