# dmap detailed route after the post-route repair

source $::env(DMAP_ROOT)/flow/load.tcl
use_typical_corner
load_stage $results/5_4_eco_repair.odb
set ::clock_tree_built 1
read_constraints func
set_dont_use $::env(DONT_USE_CELLS)

# Route the whole block again from new guides. An incremental global route after the repair gave no guides to 1,862
# new nets, and the detailed router reroutes the whole block from its guides anyway: a first try in the repair's own
# session spent 15 minutes on pin access and reached 30 GB in its first iteration, as the first route did (3 h, 44 GB).
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# global route as the global-route stage does, with the pass-through at the default width and the lane bands, whose
# blockages the database keeps, reserved for the lanes
set through [passthrough_nets]
foreach net $through {
  $net setNonDefaultRule NULL
}
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(DMAP_LAYER_ADJUSTMENT)
pin_access
set reserved [reserve_lanes]
global_route -congestion_iterations 100 -congestion_report_file $reports/5_5_eco_route_congestion.rpt -critical_nets_percentage $::env(DMAP_CRITICAL_NETS) -resistance_aware -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# open the lane bands and give the pass-through new guides on M6 and M7 alone
foreach obstruction $reserved {
  odb::dbObstruction_destroy $obstruction
}
source $::env(DMAP_ROOT)/flow/passthrough_lift.tcl
lift_passthrough $through

detailed_route -output_drc $reports/5_5_eco_route_drc.rpt -droute_end_iter $::env(DMAP_ROUTE_ITERATIONS) -drc_report_iter_step 5 -verbose 1
write_db $results/5_5_eco_route.odb
check_antennas -report_file $reports/5_5_eco_route_antennas.rpt
if {![design_is_routed]} {
  error "eco route: some nets are not routed"
}

# time the result on its own extraction
extract_corners $results/5_5_eco_route.spef
report_state 5_5_eco_route
