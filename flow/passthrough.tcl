# dmap pass-through repeaters

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set repeater_master [[ord::get_db] findMaster $::env(DMAP_PASSTHROUGH_REPEATER)]
set branch_master [[ord::get_db] findMaster $::env(DMAP_PASSTHROUGH_BRANCH)]
set spacing [expr {$::env(DMAP_PASSTHROUGH_SPACING) * $micron}]

proc signal_pin {master direction} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      return [$mterm getName]
    }
  }
  error "passthrough: [$master getName] has no $direction pin"
}

proc is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && $cell ne "" && [$cell is_buffer]}]
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Tie a new cell to the supplies here, because global_connect leaves dont-touch cells alone.
proc connect_supplies {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type eq "POWER"} {
      $iterm connect [$block findNet VDD]
    } elseif {$type eq "GROUND"} {
      $iterm connect [$block findNet VSS]
    }
  }
}

proc clean_name {name} {
  return [string map {[ _ ] ""} $name]
}

# find the pairs: an output port that buffers alone connect to an input port
set pairs {}
foreach output [$block getBTerms] {
  if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set chain {}
  set nets [list $net]
  while {[set input [input_port $net]] eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    lappend chain $inst
    set net [[$inst findITerm [signal_pin [$inst getMaster] INPUT]] getNet]
    lappend nets $net
  }
  if {$input ne ""} {
    lappend pairs [list $input $output $chain $nets]
  }
}
puts "passthrough: [llength $pairs] pairs of ports joined by buffers alone"
if {![llength $pairs]} {
  error "passthrough: no pass-through pair found"
}

# find the centre column and the bands from the macro blockages
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set column_left [$core xMin]
set column_right [$core xMax]
set band_bottom [$core yMax]
set band_top [$core yMin]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  if {[$box xMax] <= $middle} {
    set column_left [expr {max($column_left, [$box xMax])}]
  } elseif {[$box xMin] >= $middle} {
    set column_right [expr {min($column_right, [$box xMin])}]
  }
  set band_bottom [expr {min($band_bottom, [$box yMin])}]
  set band_top [expr {max($band_top, [$box yMax])}]
}
puts [format "passthrough: centre column %.3f to %.3f um, bands below %.3f and above %.3f um" \
  [expr {$column_left / double($micron)}] [expr {$column_right / double($micron)}] \
  [expr {$band_bottom / double($micron)}] [expr {$band_top / double($micron)}]]

# collect the fixed cells of every row, which the repeaters must not overlap
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# find the M7 tracks of the column that a lane can take
set m7 [[ord::get_db_tech] findLayer M7]
set pitch [$m7 getPitch]
set tracks [[$block findTrackGrid $m7] getGridX]
proc pin_boxes {master name} {
  set boxes {}
  foreach mpin [[$master findMTerm $name] getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  return $boxes
}
set input_right [tcl::mathfunc::max {*}[lmap box [pin_boxes $repeater_master [signal_pin $repeater_master INPUT]] {$box xMax}]]
set output_left [tcl::mathfunc::min {*}[lmap box [pin_boxes $repeater_master [signal_pin $repeater_master OUTPUT]] {$box xMin}]]
set repeater_width [$repeater_master getWidth]

# Put the lane's track midway between the repeater's input and output pins. Both ends of a stage then reach their
# own track first, and the next lanes' tracks, one lane pitch to either side, lie beyond the pins.
set track_offset [expr {($input_right + $output_left) / 2}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
if {($output_left - $input_right + $site_width) / 2 >= 3 * $pitch} {
  error "passthrough: the pins of [$repeater_master getName] stand too far apart for a lane pitch of three tracks"
}

# A wire must keep the wide-metal spacing from an M7 supply stripe, so no lane or blocked track comes that close.
set keepouts {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
        continue
      }
      set wide_spacing [$m7 getSpacing [expr {min([$wire getDX], [$wire getDY])}] [expr {max([$wire getDX], [$wire getDY])}]]
      set clearance [expr {$wide_spacing + [$m7 getWidth] / 2}]
      lappend keepouts [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
    }
  }
}
proc clear_of_stripes {x} {
  foreach keepout $::keepouts {
    if {$x > [lindex $keepout 0] && $x < [lindex $keepout 1]} {
      return 0
    }
  }
  return 1
}

# keep the repeaters clear of the tap cells along the column's edges
set inner_left $column_left
set inner_right $column_right
dict for {row_y spans} $taken {
  foreach span $spans {
    lassign $span left right
    if {$left < $column_left + $repeater_width && $right > $column_left} {
      set inner_left [expr {max($inner_left, $right)}]
    }
    if {$right > $column_right - $repeater_width && $left < $column_right} {
      set inner_right [expr {min($inner_right, $left)}]
    }
  }
}

# split the usable tracks into runs between the stripes
set runs {}
set run {}
for {set index 0} {$index < [llength $tracks]} {incr index} {
  set x [lindex $tracks $index]
  if {$x - $track_offset >= $inner_left && $x - $track_offset + $repeater_width <= $inner_right && [clear_of_stripes $x]} {
    lappend run $x
  } elseif {[llength $run]} {
    lappend runs $run
    set run {}
  }
}
if {[llength $run]} {
  lappend runs $run
}

# Lanes fill a band of open tracks, every third track of each run counted from the column's edge, with one
# spare open track after every four lanes for the router. The pin farthest from the column takes the nearest lane,
# which keeps the longest jog short. A path whose input pin stands over the column takes the band on the side of
# its output pin, where the lane lies between its pins and adds no length.
set west {}
set east {}
foreach pair $pairs {
  lassign $pair input output
  set xs [[$input getBBox] xCenter]
  set xt [[$output getBBox] xCenter]
  set side_x [expr {$xs > $column_left && $xs < $column_right ? $xt : $xs}]
  if {$side_x < $middle} {
    lappend west [list $xs [$output getName]]
  } else {
    lappend east [list $xs [$output getName]]
  }
}
set lanes_per_spare 4
set bands {}
set west_open {}
set east_open {}
foreach side {west east} {
  set paths [expr {$side eq "west" ? [lsort -real -index 0 $west] : [lsort -real -decreasing -index 0 $east]}]
  set side_runs [expr {$side eq "west" ? $runs : [lreverse [lmap run $runs {lreverse $run}]]}]
  set open {}
  set slot 0
  set rank 0
  foreach run $side_runs {
    for {set index 0} {$index < [llength $run] && $rank < [llength $paths]} {incr index 3} {
      set x [lindex $run $index]
      lappend open $x
      if {$slot % ($lanes_per_spare + 1) != $lanes_per_spare} {
        dict set lane [lindex $paths $rank 1] $x
        incr rank
      }
      incr slot
    }
  }
  if {$rank < [llength $paths]} {
    error "passthrough: the column has open tracks for $rank of the [llength $paths] $side lanes"
  }
  set ${side}_open $open

  # block the two tracks on either side of every open track, except where a stripe stands
  set blocked {}
  foreach x $open {
    foreach step {-2 -1 1 2} {
      set neighbour [expr {$x + $step * $pitch}]
      if {[lsearch -exact -integer $open $neighbour] < 0 && [clear_of_stripes $neighbour]} {
        lappend blocked $neighbour
      }
    }
  }
  set blocked [lsort -unique -integer $blocked]
  lappend bands [list $side [$core yMin] [$core yMax] [lsort -integer $open] $blocked]
  set edges [lsort -integer [concat $open $blocked]]
  puts [format "passthrough: %s lane band %.3f to %.3f um, %d lanes on %d open M7 tracks, %d tracks blocked" $side \
    [expr {[lindex $edges 0] / double($micron)}] [expr {[lindex $edges end] / double($micron)}] [llength $paths] \
    [llength $open] [llength $blocked]]
}
if {[lindex [lsort -integer $west_open] end] + 3 * $pitch > [lindex [lsort -integer $east_open] 0]} {
  error "passthrough: the west and east lane bands overlap"
}

# Record the bands for the global-route stage, which blocks their tracks: side, bottom, top, open and blocked track x.
odb::dbStringProperty_create $block dmap_lane_bands $bands

# Put a cell on the free site nearest to a point, over the nearest rows, and fix it there. With steps 1 the cell
# keeps the site nearest to the point and moves between rows alone.
proc place_fixed {inst x y {steps 400}} {
  global rows taken
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach entry [lsort -real -index 0 [lmap row $rows {list [expr {abs([lindex $row 0] - $y)}] {*}$row}]] {
    lassign $entry distance row_y row_left row_right site orient
    if {$best ne "" && $distance >= [lindex $best 0]} {
      break
    }
    set start [expr {$row_left + round(double($x - $width / 2 - $row_left) / $site) * $site}]
    for {set step 0} {$step < $steps} {incr step} {
      set found ""
      foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$left < $row_left || $left + $width > $row_right} {
          continue
        }
        set free 1
        if {[dict exists $taken $row_y]} {
          foreach span [dict get $taken $row_y] {
            if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
              set free 0
              break
            }
          }
        }
        if {$free} {
          set found $left
          break
        }
      }
      if {$found ne ""} {
        set cost [expr {abs($found + $width / 2 - $x) + $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $found $row_y $orient]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "passthrough: no free site near [expr {$x / 1000.0}] [expr {$y / 1000.0}] for [$inst getName]"
  }
  lassign $best cost left row_y orient
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  dict lappend taken $row_y [list $left [expr {$left + $width}]]
  return $cost
}

# the point at a given length along a path of corners
proc point_along {corners length} {
  for {set index 1} {$index < [llength $corners]} {incr index} {
    lassign [lindex $corners [expr {$index - 1}]] x0 y0
    lassign [lindex $corners $index] x1 y1
    set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length <= $piece || $index == [llength $corners] - 1} {
      set fraction [expr {$piece ? min(1.0, double($length) / $piece) : 0.0}]
      return [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
    }
    set length [expr {$length - $piece}]
  }
}

# rebuild each pair
set repeater_in [signal_pin $repeater_master INPUT]
set repeater_out [signal_pin $repeater_master OUTPUT]
set branch_in [signal_pin $branch_master INPUT]
set branch_out [signal_pin $branch_master OUTPUT]
set die [$block getDieArea]
set repeaters 0
set branches 0
set longest 0
set worst_offset 0
set worst_cell ""
set track_low $repeater_width
set track_high 0
foreach pair $pairs {
  lassign $pair input output chain nets
  set name [clean_name [$output getName]]
  foreach net $nets {
    $net setDoNotTouch 0
  }
  foreach inst $chain {
    $inst setDoNotTouch 0
  }

  # take the old buffers out and keep every other load of their nets for the branch
  set in_net [$input getNet]
  set loads {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $chain [$iterm getInst]] < 0} {
        lappend loads $iterm
      }
    }
  }
  foreach inst $chain {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if {$net ne $in_net && $net ne [$output getNet] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  if {[$output getNet] eq $in_net} {
    $output disconnect
    $output connect [odb::dbNet_create $block ${name}_through]
  }
  set out_net [$output getNet]

  # hang the slave's loads on a branch buffer at the input pin
  set source_box [$input getBBox]
  set sink_box [$output getBBox]
  set xs [$source_box xCenter]
  set xt [$sink_box xCenter]
  set ys [expr {[$source_box yCenter] > [$die yCenter] ? [$core yMax] : [$core yMin]}]
  set yt [expr {[$sink_box yCenter] > [$die yCenter] ? [$core yMax] : [$core yMin]}]
  if {$ys == $yt} {
    error "passthrough: [$input getName] and [$output getName] are not on opposite edges"
  }
  if {[llength $loads]} {
    set branch_net [odb::dbNet_create $block ${name}_branch]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $branch_net
    }
    set branch [odb::dbInst_create $block $branch_master ${name}_branch_buffer]
    connect_supplies $branch
    [$branch findITerm $branch_in] connect $in_net
    [$branch findITerm $branch_out] connect $branch_net
    place_fixed $branch $xs $ys
    $branch setDoNotTouch 1
    incr branches
  }

  # Space the repeaters evenly along the path from the input pin through the lane to the output pin. The first stands at the input pin, so the port drives a short net.
  set column_x [dict get $lane [$output getName]]
  set corners [list [list $xs $ys] [list $column_x $ys] [list $column_x $yt] [list $xt $yt]]
  set length [expr {abs($column_x - $xs) + abs($yt - $ys) + abs($xt - $column_x)}]
  set count [expr {max(2, round(double($length) / $spacing))}]
  set longest [expr {max($longest, $length / double($count))}]
  set driven $in_net
  set through [list $in_net]
  for {set index 0} {$index < $count} {incr index} {
    set repeater [odb::dbInst_create $block $repeater_master ${name}_repeater$index]
    connect_supplies $repeater
    [$repeater findITerm $repeater_in] connect $driven
    set driven [expr {$index == $count - 1 ? $out_net : [odb::dbNet_create $block ${name}_stage[expr {$index + 1}]]}]
    [$repeater findITerm $repeater_out] connect $driven
    lassign [point_along $corners [expr {$index * $length / $count}]] x y
    if {$x == $column_x} {
      set offset [place_fixed $repeater [expr {$x - $track_offset + $repeater_width / 2}] $y 1]
      set track [expr {$column_x - [lindex [$repeater getLocation] 0]}]
      set track_low [expr {min($track_low, $track)}]
      set track_high [expr {max($track_high, $track)}]
    } else {
      set offset [place_fixed $repeater $x $y]
    }
    if {$offset > $worst_offset} {
      set worst_offset $offset
      set worst_cell [$repeater getName]
    }
    lappend through $driven $repeater
    incr repeaters
  }

  # keep repair off the through path
  foreach object $through {
    $object setDoNotTouch 1
  }
}
puts [format "passthrough: %d repeaters (%s), %d branch buffers (%s), longest segment %.1f um, largest offset from the plan %.1f um (%s)" \
  $repeaters [$repeater_master getName] $branches [$branch_master getName] [expr {$longest / $micron}] [expr {$worst_offset / double($micron)}] \
  $worst_cell]
puts [format "passthrough: lane track %.3f to %.3f um right of each lane repeater's origin, between its pins at %.3f and %.3f um" \
  [expr {$track_low / double($micron)}] [expr {$track_high / double($micron)}] [expr {$input_right / double($micron)}] \
  [expr {$output_left / double($micron)}]]
