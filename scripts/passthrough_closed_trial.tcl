# Trial, not a stage: the pass-through route of flow/passthrough_lift.tcl with M7 outside the lane bands
# closed to the through nets by a region adjustment of TRIAL_M7_OUTSIDE (runs/passthrough_lift.rst, last section).
# Run with the ORFS harness on a copy of 5_1_grt.odb in DMAP_RESULTS; writes 5_1_grt_lift_trial.odb and
# trial_congestion.rpt in DMAP_REPORTS.
source $::env(DMAP_ROOT)/flow/load.tcl
load_stage $results/5_1_grt.odb
set ::clock_tree_built 1
read_constraints func
source $::env(DMAP_ROOT)/flow/passthrough_lift.tcl
set outside $::env(TRIAL_M7_OUTSIDE)
proc lift_trial {nets outside} {
  set block [ord::get_db_block]
  set through [dict create]
  foreach net $nets { dict set through [$net getName] 1 }
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $through [$net getName]]} { $net setSpecial; lappend held $net }
  }
  set adjustment $::env(DMAP_PASSTHROUGH_ADJUSTMENT)
  set bands [lane_bands]
  puts "trial: [llength $bands] lane bands: $bands"
  set_global_routing_layer_adjustment M6 $adjustment
  set_global_routing_layer_adjustment M7 0
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set left [$die xMin]
  foreach band [lsort -integer -index {3 0} $bands] {
    lassign $band side bottom top open blocked
    set edges [lsort -integer [concat $open $blocked]]
    if {[lindex $edges 0] > $left} {
      set_global_routing_region_adjustment [list [expr {$left / $micron}] [expr {[$die yMin] / $micron}] \
        [expr {[lindex $edges 0] / $micron}] [expr {[$die yMax] / $micron}]] -layer M7 -adjustment $outside
    }
    set left [lindex $edges end]
  }
  set_global_routing_region_adjustment [list [expr {$left / $micron}] [expr {[$die yMin] / $micron}] \
    [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]] -layer M7 -adjustment $outside
  set_routing_layers -signal M6-M7 -clock M6-M7
  global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $::reports/trial_congestion.rpt
  foreach net $held { $net clearSpecial }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  check_passthrough_guides $nets passthrough
}
lift_trial [passthrough_nets] $outside
write_db $results/5_1_grt_lift_trial.odb
