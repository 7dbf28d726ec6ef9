# dmap detailed route of the nets at signoff's routing markers, in the whole block
#
# signoff's routing check finds corner-spacing markers on M3 where the lane stage's region route (5_5_eco_region)
# spliced a pass-through net beside a held logic net (flow/markers holds the list of each layout). The scratch
# layouts of the region route hold their neighbours as special wiring, against which the router reports no corner
# spacing, so this stage routes again in the whole block, where every neighbour is an ordinary net that the
# router's checker sees and may rip up.
#
# The logic net of each marker loses its wires and is routed again from its guides; the pass-through net keeps its
# lane, unless the router's own passes rip it up. A net of the pass-through (a port net or a lane stage, named
# ahb*) is never unwired here, so that the lanes' timing stays that of the lane stage. Every other wired net drops
# its guides, so that the router's first pass assigns tracks to the unwired nets alone.

source $::env(DMAP_ROOT)/flow/load.tcl
load_stage $results/$::env(DMAP_MARKER_INPUT).odb
set block [ord::get_db_block]

set unwire [dict create]
set channel [open $::env(DMAP_MARKER_REPORT)]
set markers 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*violation type:} $line]} {
    incr markers
  }
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  set logic {}
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![regexp {^net:(.*)$} $source -> name]} {
      error "marker route: a marker names $source, not a net"
    }
    # signoff names a bus bit inside the hierarchy without the escapes that the database keeps in its name
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map [list \[ \\\[ \] \\\]] $name]]
    }
    if {$net eq "NULL"} {
      error "marker route: no net $name in the block"
    }
    if {![string match ahb* $name]} {
      lappend logic $net
    }
  }
  if {![llength $logic]} {
    error "marker route: a marker names only pass-through nets: $sources"
  }
  foreach net $logic {
    dict set unwire [$net getName] $net
  }
}
close $channel
if {!$markers} {
  error "marker route: no marker in $::env(DMAP_MARKER_REPORT)"
}
foreach name [expr {[info exists ::env(DMAP_MARKER_NETS)] ? $::env(DMAP_MARKER_NETS) : {}}] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "marker route: no net $name"
  }
  dict set unwire $name $net
}
# DMAP_MARKER_PINS: a file of pins on which an earlier try of this stage stopped with DRT-1231 (a pin without access
# point), one a line as the router names them (INSTANCE/PIN, or PIN/PORT for a port). The router stops so on a wired
# net that it did not touch, where the net's wiring meets the pin in a worker whose box holds none of the pin's access
# points; the net of each such pin loses its wires too and is routed again from its guides.
if {[info exists ::env(DMAP_MARKER_PINS)] && [file exists $::env(DMAP_MARKER_PINS)]} {
  set channel [open $::env(DMAP_MARKER_PINS)]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    set slash [string last / $line]
    set owner [string range $line 0 [expr {$slash - 1}]]
    set pin [string range $line [expr {$slash + 1}] end]
    if {$owner eq "PIN"} {
      set term [$block findBTerm $pin]
    } else {
      set inst [$block findInst $owner]
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    }
    if {$slash < 1 || $term eq "NULL" || [$term getNet] eq "NULL"} {
      error "marker route: no connected pin $line in the block"
    }
    set net [$term getNet]
    if {[dict exists $unwire [$net getName]]} {
      error "marker route: [$net getName] of pin $line was unwired already, and the router stopped on it again"
    }
    dict set unwire [$net getName] $net
    puts "marker route: [$net getName] of pin $line unwired after DRT-1231"
  }
  close $channel
}
dict for {name net} $unwire {
  if {![llength [$net getGuides]]} {
    error "marker route: $name has no guides to be routed again from"
  }
  if {[$net getWire] eq "NULL"} {
    error "marker route: $name has no wires"
  }
  odb::dbWire_destroy [$net getWire]
  puts "marker route: $name unwired"
}
puts "marker route: $markers markers, [dict size $unwire] nets unwired"

set dropped 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL" && [llength [$net getGuides]]} {
    $net clearGuides
    incr dropped
  } elseif {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
            && ![dict exists $unwire [$net getName]]} {
    error "marker route: [$net getName] has no wires and was not unwired here"
  }
}
puts "marker route: guides dropped on $dropped wired nets"

set stage $::env(DMAP_MARKER_OUTPUT)
detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter $::env(DMAP_ROUTE_ITERATIONS) \
  -drc_report_iter_step 1 -verbose 1
write_db $results/$stage.odb
check_antennas -report_file $reports/${stage}_antennas.rpt
if {![design_is_routed]} {
  error "marker route: some nets are not routed"
}
puts "marker route: [llength [marker_nets $reports/${stage}_drc.rpt]] nets at the router's markers"
