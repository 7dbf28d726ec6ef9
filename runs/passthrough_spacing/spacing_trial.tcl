set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
set trial [expr {[info exists ::env(TRIAL_DIR)] ? $::env(TRIAL_DIR) : "/tmp/ndrtest"}]
set lanes [expr {[info exists ::env(LANES)] && $::env(LANES)}]
set label [expr {$lanes ? "$::env(NDR)_lanes" : $::env(NDR)}]
read_verilog $trial/ndrtest.v
link_design ndrtest
set block [ord::get_db_block]
set W [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 14.04}]; set H 220.05
initialize_floorplan -die_area [list 0 0 [expr $W+2] [expr $H+2]] -core_area [list 1 1 [expr 1+$W] [expr 1+$H]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
# drivers at the bottom, loads at the top, in the order of the nets so that through and filler nets alternate
set i 0
foreach inst [lsort -dictionary [lmap x [$block getInsts] {$x getName}]] {
  set name $inst
  set top [string match *_l $name]
  set k [incr count($top)]
  set x [expr {1 + fmod($k * 1.35, $W - 1.5)}]
  set row [expr {int($k * 1.35 / ($W - 1.5))}]
  set y [expr {$top ? 1 + $H - 0.27 * ($row + 6) : 1 + 0.27 * ($row + 5)}]
  place_inst -name $name -location [list $x $y] -status PLACED
}
detailed_placement
check_placement
set_thread_count 4
if {$::env(NDR) ne "none"} {
  create_ndr -name spaced -spacing [list M6:M7 $::env(NDR)]
  set rule [$block findNonDefaultRule spaced]
  foreach net [$block getNets] {
    if {[string match t* [$net getName]]} { $net setNonDefaultRule $rule }
  }
}
set tech [ord::get_db_tech]
foreach layer {M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] 0 20000 [expr {int(($W + 2) * 1000)}] 200000
}

# block two M7 tracks in three over the core height
# Each blocked track gets a blockage of its own, one wire wide. The technology LEF says USEMINSPACING OBS OFF and
# asks 72 nm beside anything wider than 33 nm, so one 96 nm blockage over both tracks also closed the open tracks
# (11,919 markers after one pass on a short copy of the case, with or without a design-rule width on it).
if {$lanes} {
  set layer [$tech findLayer M7]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set half [expr {[$layer getWidth] / 2}]
  set core [$block getCoreArea]
  set blocked 0
  set inside 0
  set open_inside 0
  for {set i 0} {$i < [llength $tracks]} {incr i} {
    set x [lindex $tracks $i]
    set over_core [expr {$x > [$core xMin] && $x < [$core xMax]}]
    incr inside $over_core
    if {$i % 3 == 0} {
      incr open_inside $over_core
      continue
    }
    odb::dbObstruction_create $block $layer [expr {$x - $half}] [$core yMin] [expr {$x + $half}] [$core yMax]
    incr blocked
  }
  puts "lanes: [llength $tracks] M7 tracks, $blocked blocked, [expr {[llength $tracks] - $blocked}] open; over the core $inside tracks, $open_inside open"
}

set_routing_layers -signal M2-M7
pin_access
global_route -congestion_iterations 100 -verbose
set_routing_layers -signal M2-M7
detailed_route -output_drc $trial/obs_drc_$label.rpt -droute_end_iter 12 -verbose 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $trial/obs_out_$label.spef
write_db $trial/obs_$label.odb
write_def $trial/obs_$label.def

# report each net's length
# dbWire getLength returns a pointer in this build's Tcl binding, so the router's report gives the lengths.
report_wire_length -net [lmap net [$block getNets] {$net getName}] -detailed_route
