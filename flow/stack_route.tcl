# dmap_stack routing and hand-off files

source $::env(DMAP_ROOT)/flow/load.tcl
set results $::env(DMAP_STACK_RESULTS)
set reports $::env(DMAP_STACK_REPORTS)
file mkdir $reports

# read the floorplan
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(DMAP_VIEWS)/dmap.lef
read_db $results/2_floorplan.odb
set block [ord::get_db_block]
check_placement -verbose

# route what the abutment leaves open
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt
detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1

# Every port sits on its instance pin and every seam net on two abutting pins, so no net should need a wire.
set wired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend wired [$net getName]
  }
}
puts "stack: [llength $wired] signal nets got wires from the router"
if {[llength $wired]} {
  puts "stack: first wired nets: [lrange $wired 0 9]"
}

# check the supplies, with the slow view for the units
read_liberty $::env(DMAP_VIEWS)/dmap_ss.lib
set_parasitic_layers
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

# write the hand-off files
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
puts "stack: wrote 6_final.odb, 6_final.def and 6_final.v"
