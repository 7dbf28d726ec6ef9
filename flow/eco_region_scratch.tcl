# dmap ECO scratch route

set scratch $::env(DMAP_ECO_SCRATCH)
set started [clock seconds]

proc progress {what} {
  set channel [open /proc/[pid]/status]
  set status [read $channel]
  close $channel
  regexp {VmHWM:\s+(\d+)} $status -> peak
  puts [format "eco scratch: %s at %d s, %.2f GB peak" $what [expr {[clock seconds] - $::started}] [expr {$peak / 1048576.0}]]
}

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $scratch/region.def
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
read_guides $scratch/region.guide
set special 0
foreach net [$block getNets] {
  incr special [$net isSpecial]
}
puts "eco scratch: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, $special of them special"

progress read

# route the changed nets among the held wiring
detailed_route -output_drc $scratch/region_drc.rpt -droute_end_iter $::env(DMAP_ROUTE_ITERATIONS) -verbose 1
progress routed

# Stop on a router marker, or on a net that the router left without wires.
set markers 0
foreach category [$block getMarkerCategories] {
  puts "eco scratch: marker category [$category getName] with [$category getMarkerCount] markers"
  incr markers [$category getMarkerCount]
}
set channel [open $scratch/region_drc.rpt]
set report [read $channel]
close $channel
set reported [regexp -all {violation type:} $report]
puts "eco scratch: $markers markers in the database, $reported violations in region_drc.rpt"
# With DMAP_ECO_KEEP_MARKERS = 1 the wiring is written with its markers, which the region rule hands to a marker
# round on the spliced block; region_drc.rpt keeps them.
if {($markers || $reported) && !([info exists ::env(DMAP_ECO_KEEP_MARKERS)] && $::env(DMAP_ECO_KEEP_MARKERS))} {
  error "eco scratch: the router left $reported violations in the windows, see $scratch/region_drc.rpt"
} elseif {$markers || $reported} {
  puts "eco scratch: $reported violations kept for the next round, see $scratch/region_drc.rpt"
}
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "eco scratch: [llength $unrouted] nets have no wires, first [lrange $unrouted 0 4]"
}
write_def $scratch/region_routed.def
progress written
