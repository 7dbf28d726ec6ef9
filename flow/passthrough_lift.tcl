# Route the pass-through nets again on M6 and M7 alone, ahead of detailed route, and check their guides.
#
# This OpenROAD has no layer range for one net, so every other net is held out as special for this route and keeps
# its guides. The layer adjustment on M6 and M7 stands in for the held nets' wires there. Inside the lane bands,
# which the other nets were kept out of, M7 keeps its open tracks whole, because the lanes fill them.
#
# The global router's lowest layer is the lower of the signal and the clock ranges' bottoms. With the clock range
# left at M4, the router took M4 and M5 as well and put 39 of 530 through nets on M5 for most of their length
# (runs/passthrough_lift.rst), and detailed route followed those guides. So the clock range is raised to M6 too for
# this route, and every through net's guides are checked: a guide below M6 must touch one of the net's pins.

# the pins of a net, as boxes in database units
proc passthrough_pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  return $boxes
}

# Stop if a through net has a guide below M6 that touches none of its pins: such a guide is a route, not the via
# stack of a pin's access.
proc check_passthrough_guides {nets tag} {
  set upper 0
  set access 0
  set stray [dict create]
  foreach net $nets {
    set pins [passthrough_pin_boxes $net]
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] in {M6 M7}} {
        incr upper
        continue
      }
      set box [$guide getBox]
      set touches 0
      foreach pin $pins {
        if {[$box xMin] <= [$pin xMax] && [$pin xMin] <= [$box xMax] && [$box yMin] <= [$pin yMax] && [$pin yMin] <= [$box yMax]} {
          set touches 1
          break
        }
      }
      if {$touches} {
        incr access
      } else {
        dict lappend stray [$net getName] [[$guide getLayer] getName]
      }
    }
  }
  puts "$tag: [llength $nets] nets, $upper guides on M6 and M7, $access below at their pins, [dict size $stray] nets with guides below M6 away from their pins"
  if {[dict size $stray]} {
    foreach name [lrange [dict keys $stray] 0 9] {
      puts "$tag:   $name: [llength [dict get $stray $name]] guides on [lsort -unique [dict get $stray $name]]"
    }
    error "$tag: [dict size $stray] pass-through nets are routed below M6"
  }
}

proc lift_passthrough {nets} {
  if {![llength $nets]} {
    error "passthrough: no pass-through net given"
  }
  set block [ord::get_db_block]
  set through [dict create]
  foreach net $nets {
    dict set through [$net getName] 1
  }
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $through [$net getName]]} {
      $net setSpecial
      lappend held $net
    }
  }
  set adjustment $::env(DMAP_PASSTHROUGH_ADJUSTMENT)
  set bands [lane_bands]
  if {[llength $bands]} {
    set_global_routing_layer_adjustment M6 $adjustment
    set_global_routing_layer_adjustment M7 0
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set left [$die xMin]
    foreach band [lsort -integer -index {3 0} $bands] {
      lassign $band side bottom top open blocked
      set edges [lsort -integer [concat $open $blocked]]
      if {[lindex $edges 0] > $left} {
        set_global_routing_region_adjustment [list [expr {$left / $micron}] [expr {[$die yMin] / $micron}] \
          [expr {[lindex $edges 0] / $micron}] [expr {[$die yMax] / $micron}]] -layer M7 -adjustment $adjustment
      }
      set left [lindex $edges end]
    }
    set_global_routing_region_adjustment [list [expr {$left / $micron}] [expr {[$die yMin] / $micron}] \
      [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]] -layer M7 -adjustment $adjustment
  } else {
    set_global_routing_layer_adjustment M6-M7 $adjustment
  }
  # both ranges, since the router's lowest layer is the lower of the two
  set_routing_layers -signal M6-M7 -clock M6-M7
  global_route -congestion_iterations 100
  foreach net $held {
    $net clearSpecial
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  check_passthrough_guides $nets passthrough
}
