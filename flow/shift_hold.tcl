# dmap hold repair of the scan shift paths

source $::env(DMAP_ROOT)/flow/load.tcl
load_stage $results/$::env(DMAP_SHIFT_INPUT)
set ::clock_tree_built 1
read_constraints shift
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# The functional constraints hold scan_en at 0, so only mode shift times the chains' hold.
unset_dont_use $::env(DMAP_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20
set_dont_use $::env(DONT_USE_CELLS)
global_connect

# legalize
detailed_placement -max_displacement {1000 200}
check_placement -verbose
write_db $results/4_3_shift_hold.odb
report_worst_slack -min -digits 1
