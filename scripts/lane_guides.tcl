# Pass-through guides against the lane bands

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {$database eq "" || ![file readable $database]} {
  puts "FAIL lane_guides: cannot read '$database'"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set m7 [[ord::get_db_tech] findLayer M7]
set half [expr {[$m7 getWidth] / 2}]

proc fail {message} {
  puts "FAIL lane_guides: $message"
  exit 1
}

# read the bands that the repeater stage recorded
set property [odb::dbStringProperty_find $block dmap_lane_bands]
if {$property eq "NULL"} {
  fail "[file tail $database] records no lane band"
}
set bands [$property getValue]
set open_tracks {}
set spans {}
foreach band $bands {
  lassign $band side bottom top open blocked
  lappend open_tracks {*}$open
  set edges [lsort -integer [concat $open $blocked]]
  lappend spans [list [expr {[lindex $edges 0] - $half}] [expr {[lindex $edges end] + $half}] $bottom $top]
}
set open_tracks [lsort -integer $open_tracks]

# every recorded blocked track must carry its blockage
set blockages [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box getDX] == 2 * $half} {
    dict set blockages [expr {[$box xMin] + $half}] [list [$box yMin] [$box yMax]]
  }
}
set missing {}
set blocked_count 0
foreach band $bands {
  lassign $band side bottom top open blocked
  foreach x $blocked {
    incr blocked_count
    if {![dict exists $blockages $x] || [dict get $blockages $x] ne [list $bottom $top]} {
      lappend missing [format %.3f [expr {$x / $micron}]]
    }
  }
}
if {[llength $missing]} {
  fail "[llength $missing] of $blocked_count blocked tracks have no full-height M7 blockage, first at x = [lrange $missing 0 4] um"
}
puts "lane_guides: [llength $bands] bands, [llength $open_tracks] open tracks, $blocked_count blocked tracks each under its M7 blockage"

proc in_bands {x} {
  foreach span $::spans {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# The lane of a repeater is the open track nearest to the midpoint between its input and output pins.
proc lane_of {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend pins [lindex [$iterm getAvgXY] 1]
    }
  }
  if {[llength $pins] != 2} {
    return ""
  }
  set x [expr {([lindex $pins 0] + [lindex $pins 1]) / 2}]
  if {![in_bands $x]} {
    return ""
  }
  set best ""
  foreach track $::open_tracks {
    if {$best eq "" || abs($track - $x) < abs($best - $x)} {
      set best $track
    }
  }
  return $best
}

# place an M6 guide over a macro, in an end band beyond the macro rows, or in the column between them
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set macro_bottom [tcl::mathfunc::min {*}[lmap box $macro_boxes {$box yMin}]]
set macro_top [tcl::mathfunc::max {*}[lmap box $macro_boxes {$box yMax}]]
proc m6_place {x y} {
  foreach box $::macro_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return "M6 over the macros"
    }
  }
  return [expr {$y < $::macro_bottom || $y > $::macro_top ? "M6 in the end bands" : "M6 in the column"}]
}

# sum the guides by layer and place
set regions [dict create]
set outside [dict create]
set through_count 0
set others_in_bands 0
set cells [dict create]
set lane_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set lanes {}
  set through 0
  foreach iterm [$net getITerms] {
    if {[regexp {_repeater\d+$} [[$iterm getInst] getName]]} {
      set through 1
      set lane [lane_of [$iterm getInst]]
      if {$lane ne ""} {
        lappend lanes $lane
      }
    }
  }
  set lanes [lsort -unique $lanes]
  set kind middle
  if {[regexp {_stage1$} [$net getName]]} {
    set kind first
  } elseif {[llength [$net getBTerms]]} {
    set kind [expr {[[lindex [$net getBTerms] 0] getIoType] eq "OUTPUT" ? "output" : "input"}]
  }
  if {$through} {
    incr through_count
    if {[llength $lanes]} {
      incr lane_nets
    }
  }
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni {M6 M7}} {
      continue
    }
    set box [$guide getBox]
    if {$layer eq "M7"} {
      set inside [in_bands [$box xCenter]]
      if {!$through} {
        if {$inside} {
          incr others_in_bands [$box dy]
        }
        continue
      }
      set distance ""
      foreach lane $lanes {
        set gap [expr {max(0, [$box xMin] - $lane, $lane - [$box xMax])}]
        set distance [expr {$distance eq "" ? $gap : min($distance, $gap)}]
      }
      if {!$inside} {
        set place "M7 outside the bands"
        dict incr outside $kind [$box dy]
      } elseif {$distance eq ""} {
        set place "M7 in a band, no lane"
      } elseif {$distance == 0} {
        set place "M7 in a band, on its lane"
      } elseif {$distance <= [$box dx]} {
        set place "M7 in a band, next gcell"
      } else {
        set place "M7 in a band, farther"
      }
      dict incr regions $place [$box dy]
    } elseif {$through} {
      set gcell [expr {min([$box dx], [$box dy])}]
      for {set x [$box xMin]} {$x < [$box xMax]} {incr x $gcell} {
        set place [m6_place [expr {$x + $gcell / 2}] [$box yCenter]]
        dict incr regions $place $gcell
        dict set cells "$place" "[expr {$x / $gcell}] [expr {[$box yMin] / $gcell}]" [$net getName] 1
      }
    }
  }
}
if {!$through_count || ![dict size $regions]} {
  fail "[file tail $database] has no pass-through net with guides on M6 or M7"
}

# report
puts "lane_guides: $through_count pass-through nets, $lane_nets of them joining a repeater in a band"
foreach place {{M7 in a band, on its lane} {M7 in a band, next gcell} {M7 in a band, farther} {M7 in a band, no lane}
  {M7 outside the bands} {M6 in the end bands} {M6 in the column} {M6 over the macros}} {
  set length [expr {[dict exists $regions $place] ? [dict get $regions $place] : 0}]
  puts [format "lane_guides: %-30s %10.1f um" $place [expr {$length / $micron}]]
}
puts "lane_guides: M7 outside the bands by net, um: [join [lmap kind {input first middle output} {format "%s %.1f" $kind [expr {([dict exists $outside $kind] ? [dict get $outside $kind] : 0) / $micron}]}] {, }]"
puts [format "lane_guides: other nets' M7 guides in the bands %.1f um" [expr {$others_in_bands / $micron}]]
dict for {place gcells} $cells {
  set crowding [dict create]
  dict for {cell nets} $gcells {
    dict incr crowding [dict size $nets]
  }
  puts "lane_guides: $place, gcells by the pass-through nets in them: [join [lmap count [lsort -integer [dict keys $crowding]] {format "%d x%d" $count [dict get $crowding $count]}] {, }]"
}
