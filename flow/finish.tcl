# dmap fill and hand-off files

source $::env(DMAP_ROOT)/flow/load.tcl
set source [expr {[info exists ::env(DMAP_FINAL_SOURCE)] ? $::env(DMAP_FINAL_SOURCE) : "5_4_vt_swap"}]
if {$source ni {5_4_vt_swap 5_5_eco_route 5_5_eco_region 5_6_seam_region 5_6_seam_route 5_6_marker_route 5_7_input_vt 5_3_route_eco}} {
  error "finish: DMAP_FINAL_SOURCE is $source, expected 5_4_vt_swap, 5_5_eco_route, 5_5_eco_region, 5_6_seam_region, 5_6_seam_route, 5_6_marker_route, 5_7_input_vt or 5_3_route_eco"
}
puts "finish: from $source.odb"
load_stage $results/$source.odb

# Rename scan-enable nets that carry their buffer's name, which a Verilog netlist can't hold. Databases placed before the swap named them apart still have them.
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^scan_en_(leaf|branch)_(\d+)$} [$net getName] -> level index]} {
    $net rename scan_en_${level}_net_$index
  }
}

# fill the empty sites
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies
write_db $results/6_final.odb

# write the layout and the netlist; the GDS is streamed from 6_final.def, which flow/stream_def.py writes from this
# DEF so that KLayout draws the database's metal at short path ends
write_def $results/6_final_router.def
write_verilog $results/6_final.v -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)]
