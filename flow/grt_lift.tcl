# dmap pass-through guides: the through nets routed again on M6 and M7 alone, after the global-route stage's repair

source $::env(DMAP_ROOT)/flow/load.tcl
load_stage $results/5_1_grt.odb
set ::clock_tree_built 1
read_constraints func
source $::env(DMAP_ROOT)/flow/passthrough_lift.tcl

# The global-route stage removed the lane bands' obstructions and saved every other net's guides; this route holds
# those nets and gives the pass-through new guides (flow/passthrough_lift.tcl), which it checks.
set through [passthrough_nets]
lift_passthrough $through
write_guides $results/route.guide
write_db $results/5_1_grt_lift.odb

# report on the guides' estimate
estimate_parasitics -global_routing
set stage_reports $reports/5_1_grt_lift
source $::env(DMAP_ROOT)/flow/timing_report.tcl
