# dmap post-route hold edits at the column's inputs
#
# Sourced by flow/eco_record_edits.tcl on the routed block with the three corners loaded. The flat column reads less
# hold at the detector inputs than the block alone, because the stack counts its budgets from an earlier mean clock
# arrival (flow/input_hold.tcl). The global-route stage gave those inputs 6 ps more than the block's margin of 10 ps,
# and the detailed route took part of it back: on the sixth layout the block alone held at least 15.9 ps from the
# detector and pilot inputs, while the flat column missed hold at FF by 0.15 ps on det_i[6]. Here those inputs are
# timed DMAP_INPUT_HOLD_MARGIN ps early, with no margin of the block's own, so that only paths from them that hold
# less than that margin get delay cells.

estimate_parasitics -placement
if {![info exists ::env(DMAP_ECO_SPEF)]} {
  error "eco input hold: DMAP_ECO_SPEF names no extraction of the input database"
}
read_corners $::env(DMAP_ECO_SPEF)
source $::env(DMAP_ROOT)/flow/input_hold.tcl

set inputs [get_ports -filter "direction == input" {det_* pil_*}]
proc input_hold {label} {
  set path [lindex [find_timing_paths -from $::inputs -path_delay min -group_path_count 1] 0]
  if {$path eq ""} {
    error "eco input hold: no hold path from the detector and pilot inputs"
  }
  puts [format "%s: worst hold from the detector and pilot inputs %.1f ps at %s" $label \
    [expr {[get_property $path slack]}] [get_full_name [get_property $path endpoint]]]
}
input_hold "eco input hold before"
set ::env(HOLD_SLACK_MARGIN) 0
repair_hold_inputs_early "eco input hold" $::env(DMAP_INPUT_HOLD_MARGIN) 2 0
input_hold "eco input hold after"
report_state 5_6_input_hold
