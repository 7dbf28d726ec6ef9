# dmap global route

source $::env(DMAP_ROOT)/flow/load.tcl
load_stage $results/4_3_shift_hold.odb
set ::clock_tree_built 1
read_constraints func
set_dont_use $::env(DONT_USE_CELLS)

# det_ready from one AOI22 beside the port buffers (flow/ready_choice.tcl), built here so that the detailed route
# carries it and the post-route repair finds it in place; the five cells are legalised before the route.
source $::env(DMAP_ROOT)/flow/ready_choice.tcl
rebuild_ready_choice grt_ready
detailed_placement -max_displacement {1000 200}
check_placement -verbose

# Block two M7 tracks in three over each lane band, one wire wide and centred on the track. One blockage over two
# tracks would be wider than the wire, and the kit's spacing table then asks 72 nm beside it, which closes the open
# track as well.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set m7 [[ord::get_db_tech] findLayer M7]
set half [expr {[$m7 getWidth] / 2}]
set bands [lane_bands]
if {![llength $bands]} {
  error "global route: the block records no lane band"
}
foreach band $bands {
  lassign $band side bottom top open blocked
  foreach x $blocked {
    odb::dbObstruction_create $block $m7 [expr {$x - $half}] $bottom [expr {$x + $half}] $top
  }
  set edges [lsort -integer [concat $open $blocked]]
  puts [format "global route: %s lane band %.3f to %.3f um, %d open M7 tracks, %d blocked" $side \
    [expr {[lindex $edges 0] / $micron}] [expr {[lindex $edges end] / $micron}] [llength $open] [llength $blocked]]
}

# Take the double-width rule of the clock-tree repair off the pass-through. The rule costs two tracks a wire at
# global route, and a lane band gives each lane one open track and a spare for every four.
set through [passthrough_nets]
foreach net $through {
  $net setNonDefaultRule NULL
}
puts "global route: [llength $through] pass-through nets at the default width"

# route with the platform's adjustment on every signal layer, resistance-aware, and the lane bands kept for the lanes
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(DMAP_LAYER_ADJUSTMENT)
pin_access
set reserved [reserve_lanes]
global_route -congestion_iterations 100 -congestion_report_file $reports/5_1_grt_congestion.rpt -critical_nets_percentage $::env(DMAP_CRITICAL_NETS) -resistance_aware -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair with the routed parasitics, then route the changed nets. The estimate reads lighter than the extraction:
# on the routed third layout sign-off found 722 pins over the slew limit at SS, up to 286 ps against 227 (26% over),
# where this stage's repair had left none, and an electrical repair with 10% margins on the extraction left one pin.
# The stage therefore repairs slew and capacitance to DMAP_GRT_ELECTRICAL_MARGIN percent under the limits, and setup
# to DMAP_GRT_SETUP_MARGIN ps, the margin that covers 90% of register-to-register endpoints with the fitted layer RC
# (runs/grt_calibration.rst, setup margin at global route). The pass-through is not repaired here.
repair_design -slew_margin $::env(DMAP_GRT_ELECTRICAL_MARGIN) -cap_margin $::env(DMAP_GRT_ELECTRICAL_MARGIN)
repair_timing -setup -setup_margin $::env(DMAP_GRT_SETUP_MARGIN) -repair_tns $::env(DMAP_REPAIR_TNS) -max_iterations $::env(DMAP_REPAIR_ITERATIONS) -skip_last_gasp -skip_buffer_removal
# Hold with the column's inputs 6 ps early (flow/input_hold.tcl), in functional mode; shift hold was repaired after
# the clock tree.
source $::env(DMAP_ROOT)/flow/input_hold.tcl
repair_hold_inputs_early "global route hold" 6 20 0
global_connect
global_route -start_incremental
detailed_placement -max_displacement {1000 200}
global_route -end_incremental -resistance_aware -congestion_report_file $reports/5_1_grt_congestion_repair.rpt
check_placement -verbose
check_supplies

# Open the lane bands. The pass-through gets its guides on M6 and M7 in the next stage (flow/grt_lift.tcl), with
# every other net's guides saved here.
foreach obstruction $reserved {
  odb::dbObstruction_destroy $obstruction
}
write_db $results/5_1_grt.odb

# report
estimate_parasitics -global_routing
set stage_reports $reports/5_1_grt
source $::env(DMAP_ROOT)/flow/timing_report.tcl
