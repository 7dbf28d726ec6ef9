# dmap detailed route of the marker round's nets in the whole block
#
# The region route's scratch layouts hold the neighbouring nets as special wiring, against which the router reports
# no corner spacing: on the sixth layout its marker round (5_6_seam_region) turned the ten seam markers of signoff's
# routing check into 237 (runs/seam_round.rst). Here the prepared block (5_6_seam_prep: the input hold cells placed
# and the wires of the nets at and around the markers removed) is routed by the detailed router in the whole block,
# where every neighbour is an ordinary net. Only the nets without wires keep their guides, so that the router assigns
# tracks to them alone; its passes still visit the whole block.

source $::env(DMAP_ROOT)/flow/load.tcl
load_stage $results/5_6_seam_prep.odb
set block [ord::get_db_block]

# DRT-1231 (a pin without an access point) stopped the first try ten minutes in, on the scan-enable leaf net
# tree0_0_31_net, as the closing notes of the flow tools foresee for an ECO's route. Such nets, named in
# DMAP_SEAM_NETS, lose their wires too and are routed again from their guides; so does every net with a pin on an
# instance within 1 um of a cell that the edits added (DMAP_ECO_EDITS, its eco_add lines), whose access the new
# neighbour changes.
set micron [$block getDbUnitsPerMicron]
set unwire [dict create]
foreach name [expr {[info exists ::env(DMAP_SEAM_NETS)] ? $::env(DMAP_SEAM_NETS) : {}}] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "seam route: no net $name"
  }
  dict set unwire $name $net
}
set added {}
set channel [open $::env(DMAP_ECO_EDITS)]
while {[gets $channel line] >= 0} {
  if {[string match "eco_add *" $line]} {
    set inst [$block findInst [lindex $line 1]]
    if {$inst eq "NULL"} {
      error "seam route: no instance [lindex $line 1] of the edits"
    }
    lappend added $inst
  }
}
close $channel
foreach new $added {
  set box [$new getBBox]
  set x1 [expr {[$box xMin] - $micron}]
  set y1 [expr {[$box yMin] - $micron}]
  set x2 [expr {[$box xMax] + $micron}]
  set y2 [expr {[$box yMax] + $micron}]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < $x1 || [$other xMin] > $x2 || [$other yMax] < $y1 || [$other yMin] > $y2} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set unwire [$net getName] $net
      }
    }
  }
}
set destroyed 0
dict for {name net} $unwire {
  if {[$net getWire] ne "NULL"} {
    if {![llength [$net getGuides]]} {
      error "seam route: $name has no guides to be routed again from"
    }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "seam route: [llength $added] added cells, [dict size $unwire] nets named or beside them, $destroyed of them lost their wires"

set dropped 0
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    if {[llength [$net getGuides]]} {
      $net clearGuides
      incr dropped
    }
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    if {![llength [$net getGuides]]} {
      error "seam route: [$net getName] has neither wires nor guides"
    }
    incr unwired
  }
}
puts "seam route: $unwired nets to route, guides dropped on $dropped wired nets"

detailed_route -output_drc $reports/5_6_seam_route_drc.rpt -droute_end_iter $::env(DMAP_ROUTE_ITERATIONS) \
  -drc_report_iter_step 1 -verbose 1
write_db $results/5_6_seam_route.odb
check_antennas -report_file $reports/5_6_seam_route_antennas.rpt
if {![design_is_routed]} {
  error "seam route: some nets are not routed"
}
puts "seam route: [llength [marker_nets $reports/5_6_seam_route_drc.rpt]] nets at the router's markers"
