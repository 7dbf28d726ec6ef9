# dmap scan chains

source $::env(DMAP_ROOT)/flow/load.tcl
load_stage $results/$::env(DMAP_SCAN_INPUT)

# stitch the chains by location
source $::env(DMAP_ROOT)/flow/scan_stitch.tcl
global_connect
check_supplies
write_db $results/$::env(DMAP_SCAN_OUTPUT)
