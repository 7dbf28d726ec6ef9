# dmap detailed placement

source $::env(DMAP_ROOT)/flow/load.tcl
load_stage $results/3_3_place_timing.odb
read_constraints func

# legalize
detailed_placement -max_displacement {1000 200}
optimize_mirroring

# check the placed block
check_placement -verbose
check_macros
check_supplies
check_constrained 3_4_place_dp
check_crossings
write_db $results/3_4_place_dp.odb

# report timing and draw the placement
estimate_parasitics -placement
set stage_reports $reports/3_4_place_dp
source $::env(DMAP_ROOT)/flow/timing_report.tcl
source $::env(DMAP_ROOT)/flow/boxes.tcl
