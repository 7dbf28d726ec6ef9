# dmap detailed route

source $::env(DMAP_ROOT)/flow/load.tcl
load_stage $results/5_1_grt_lift.odb

# Route along the global guides. The pass-through left its double-width rule and took guides on M6 and M7 alone
# at global route.
detailed_route -output_drc $reports/5_2_route_drc.rpt -output_maze $results/5_2_maze.log \
  -droute_end_iter $::env(DMAP_ROUTE_ITERATIONS) -drc_report_iter_step 5 -verbose 1
write_db $results/5_2_route.odb

# stop on an open net
check_antennas -report_file $reports/5_2_route_antennas.rpt
if {![design_is_routed]} {
  error "route: some nets are not routed"
}
