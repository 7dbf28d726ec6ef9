# dmap ECO region route

source $::env(DMAP_ROOT)/flow/load.tcl
set started [clock seconds]
set step $::env(DMAP_ECO_REGION_STEP)
set scratch $::env(DMAP_ECO_SCRATCH)
file mkdir $scratch

proc progress {what} {
  set channel [open /proc/[pid]/status]
  set status [read $channel]
  close $channel
  regexp {VmRSS:\s+(\d+)} $status -> resident
  regexp {VmHWM:\s+(\d+)} $status -> peak
  puts [format "eco region: %s at %d s, %.2f GB resident, %.2f GB peak" $what \
    [expr {[clock seconds] - $::started}] [expr {$resident / 1048576.0}] [expr {$peak / 1048576.0}]]
}

set def_orient {R0 N R90 W R180 S R270 E MY FN MX FS MYR90 FE MXR90 FW}

proc routable {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
    && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# Index the windows in bins of 5 um, since there is one for each guide.
proc index_windows {} {
  set ::bins [dict create]
  set index 0
  foreach window $::windows {
    lassign $window x1 y1 x2 y2
    for {set i [expr {$x1 / 5000}]} {$i <= $x2 / 5000} {incr i} {
      for {set j [expr {$y1 / 5000}]} {$j <= $y2 / 5000} {incr j} {
        dict lappend ::bins $i,$j $index
      }
    }
    incr index
  }
}

proc in_window {box} {
  lassign $box x1 y1 x2 y2
  for {set i [expr {$x1 / 5000}]} {$i <= $x2 / 5000} {incr i} {
    for {set j [expr {$y1 / 5000}]} {$j <= $y2 / 5000} {incr j} {
      if {[dict exists $::bins $i,$j]} {
        foreach index [dict get $::bins $i,$j] {
          if {[overlaps $box [lindex $::windows $index]]} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

proc box_of {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

# List a wire's shapes as {rect layer x1 y1 x2 y2} and {via name x y}, the via at its origin.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bbox [$via getBBox]
        lappend shapes [list via [$via getName] [expr {[$shape xMin] - [$bbox xMin]}] [expr {[$shape yMin] - [$bbox yMin]}] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list rect [[$shape getTechLayer] getName] {*}[box_of $shape]]
      }
    }
  }
  return $shapes
}

# Group coordinates into DEF patterns of start, count and step.
proc patterns {coordinates} {
  set result {}
  set start [lindex $coordinates 0]
  set count 1
  set pitch 0
  foreach coordinate [lrange $coordinates 1 end] {
    set last [expr {$start + ($count - 1) * $pitch}]
    if {$count == 1} {
      set pitch [expr {$coordinate - $start}]
      incr count
    } elseif {$coordinate - $last == $pitch} {
      incr count
    } else {
      lappend result [list $start $count $pitch]
      set start $coordinate
      set count 1
      set pitch 0
    }
  }
  lappend result [list $start $count [expr {max($pitch, 1)}]]
  return $result
}

proc read_layout {odb} {
  foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_db $odb
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
}

proc changed_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[routable $net] && [$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

set input [expr {[info exists ::env(DMAP_ECO_REGION_INPUT)] ? $::env(DMAP_ECO_REGION_INPUT) : "5_4_eco_incremental.odb"}]
read_layout $results/$input
set block [ord::get_db_block]
set tech [ord::get_db_tech]
progress loaded

if {$step eq "cut"} {
  set margin [expr {round([expr {[info exists ::env(DMAP_ECO_MARGIN)] ? $::env(DMAP_ECO_MARGIN) : 1.0}] * [$block getDbUnitsPerMicron])}]
  set die [box_of [$block getDieArea]]

  # find the nets to route and their guides
  set changed [changed_nets $block]
  if {![llength $changed]} {
    error "eco region: no routable net is without wires, so there is nothing to route"
  }
  set net_boxes [dict create]
  set unguided {}
  foreach net $changed {
    if {[$net getNonDefaultRule] ne "NULL"} {
      error "eco region: [$net getName] has a non-default rule, which the scratch DEF does not carry"
    }
    set guides [$net getGuides]
    if {![llength $guides]} {
      lappend unguided [$net getName]
      continue
    }
    foreach guide $guides {
      lassign [box_of [$guide getBox]] x1 y1 x2 y2
      dict lappend net_boxes [$net getName] [list [expr {max([lindex $die 0], $x1 - $margin)}] [expr {max([lindex $die 1], $y1 - $margin)}] \
        [expr {min([lindex $die 2], $x2 + $margin)}] [expr {min([lindex $die 3], $y2 + $margin)}]]
    }
  }
  if {[llength $unguided]} {
    error "eco region: [llength $unguided] nets to route have no guides, first [lrange $unguided 0 4]"
  }
  set channel [open $scratch/region.nets w]
  puts $channel [join [lmap net $changed {$net getName}] \n]
  close $channel

  # Keep one window for each guide, and route the nets in clusters whose windows lie within 0.5 um of each other.
  # Windows for whole nets covered half the block, since the upsized gates drive nets up to 130 um long, and a single
  # scratch layout the size of the block passed 3.5 GB in the router's second pass.
  set windows {}
  set owners {}
  dict for {name boxes} $net_boxes {
    foreach box [lsort -unique $boxes] {
      lassign $box x1 y1 x2 y2
      lappend windows [list [expr {$x1 - 250}] [expr {$y1 - 250}] [expr {$x2 + 250}] [expr {$y2 + 250}]]
      lappend owners $name
    }
  }
  index_windows
  set parent [dict create]
  foreach name [dict keys $net_boxes] {
    dict set parent $name $name
  }
  proc root {name} {
    while {[dict get $::parent $name] ne $name} {
      set name [dict get $::parent $name]
    }
    return $name
  }
  foreach window $windows name $owners {
    lassign $window x1 y1 x2 y2
    for {set i [expr {$x1 / 5000}]} {$i <= $x2 / 5000} {incr i} {
      for {set j [expr {$y1 / 5000}]} {$j <= $y2 / 5000} {incr j} {
        foreach index [dict get $::bins $i,$j] {
          if {[overlaps $window [lindex $windows $index]]} {
            dict set parent [root [lindex $owners $index]] [root $name]
          }
        }
      }
    }
  }
  set clusters [dict create]
  foreach net $changed {
    dict lappend clusters [root [$net getName]] $net
  }
  puts "eco region: [llength $changed] nets to route in [dict size $clusters] clusters, [expr {$margin / [$block getDbUnitsPerMicron]}] um margin"

  # Write the block DEF, which keeps the wiring for the comparison after the splice and gives the DEF script the held
  # nets.
  write_def $scratch/before.def
  progress "block DEF written"

  set gcells [$block getGCellGrid]
  set grid_x [$gcells getGridX]
  set grid_y [$gcells getGridY]
  set number 0
  dict for {root changed} $clusters {
    incr number
    set folder $scratch/region_$number
    file delete -force $folder
    file mkdir $folder
    set windows {}
    foreach net $changed {
      lappend windows {*}[lsort -unique [dict get $net_boxes [$net getName]]]
    }
    index_windows

    # Frame the cluster on gcell lines.
    set frame [lindex $windows 0]
    foreach window $windows {
      set frame [list [expr {min([lindex $frame 0], [lindex $window 0])}] [expr {min([lindex $frame 1], [lindex $window 1])}] \
        [expr {max([lindex $frame 2], [lindex $window 2])}] [expr {max([lindex $frame 3], [lindex $window 3])}]]
    }
    set lines_x [lsort -integer -unique [concat $grid_x [lindex $die 2]]]
    set lines_y [lsort -integer -unique [concat $grid_y [lindex $die 3]]]
    set frame [list [lindex [lmap x $lines_x {expr {$x <= [lindex $frame 0] ? $x : [continue]}}] end] \
      [lindex [lmap y $lines_y {expr {$y <= [lindex $frame 1] ? $y : [continue]}}] end] \
      [lindex [lmap x $lines_x {expr {$x >= [lindex $frame 2] ? $x : [continue]}}] 0] \
      [lindex [lmap y $lines_y {expr {$y >= [lindex $frame 3] ? $y : [continue]}}] 0]]
    set area 0.0
    foreach window $windows {
      set area [expr {$area + ([lindex $window 2] - [lindex $window 0]) * ([lindex $window 3] - [lindex $window 1]) / 1e6}]
    }
    puts [format "eco region: cluster %d, %d nets in %d windows of %.0f um2 together, frame %.1f x %.1f um" $number [llength $changed] \
      [llength $windows] $area [expr {([lindex $frame 2] - [lindex $frame 0]) / 1e3}] [expr {([lindex $frame 3] - [lindex $frame 1]) / 1e3}]]

    # collect the instances in the windows
    set instances [dict create]
    foreach inst [$block getInsts] {
      if {[in_window [box_of [$inst getBBox]]]} {
        dict set instances [$inst getName] $inst
      }
    }
    foreach net $changed {
      foreach iterm [$net getITerms] {
        if {![dict exists $instances [[$iterm getInst] getName]]} {
          error "eco region: [[$iterm getInst] getName] on [$net getName] lies outside every window"
        }
      }
    }

    puts "eco region: [dict size $instances] instances in the windows"

    # Grow the frame over every collected instance, on gcell lines: a macro that reached past the frame put its pins
    # outside the scratch die, and the global router stopped on them (signal 11 in initBlockedIntervals).
    set grown $frame
    dict for {name inst} $instances {
      lassign [box_of [$inst getBBox]] x1 y1 x2 y2
      set grown [list [expr {min([lindex $grown 0], $x1)}] [expr {min([lindex $grown 1], $y1)}] \
        [expr {max([lindex $grown 2], $x2)}] [expr {max([lindex $grown 3], $y2)}]]
    }
    if {$grown ne $frame} {
      set frame [list [lindex [lmap x $lines_x {expr {$x <= [lindex $grown 0] ? $x : [continue]}}] end] \
        [lindex [lmap y $lines_y {expr {$y <= [lindex $grown 1] ? $y : [continue]}}] end] \
        [lindex [lmap x $lines_x {expr {$x >= [lindex $grown 2] ? $x : [continue]}}] 0] \
        [lindex [lmap y $lines_y {expr {$y >= [lindex $grown 3] ? $y : [continue]}}] 0]]
      puts [format "eco region: frame grown over the instances to %.1f x %.1f um" \
        [expr {([lindex $frame 2] - [lindex $frame 0]) / 1e3}] [expr {([lindex $frame 3] - [lindex $frame 1]) / 1e3}]]
    }

    # Write what the DEF script needs to add the held nets from the block DEF: windows, instances, wire widths and the
    # block pins in the windows.
    set channel [open $folder/region.windows w]
    puts $channel [join $windows \n]
    close $channel
    set channel [open $folder/region.instances w]
    puts $channel [join [dict keys $instances] \n]
    close $channel
    set channel [open $folder/region.widths w]
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "ROUTING"} {
        puts $channel "[$layer getName] [$layer getWidth]"
      }
    }
    foreach via [concat [$tech getVias] [$block getVias]] {
      puts $channel "via [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
    }
    foreach rule [concat [$tech getNonDefaultRules] [$block getNonDefaultRules]] {
      foreach layer [$tech getLayers] {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL" && [$layer getType] eq "ROUTING"} {
          puts $channel "[$rule getName] [$layer getName] [$layer_rule getWidth]"
        }
      }
    }
    close $channel
    set channel [open $folder/region.pins w]
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[in_window [box_of $box]]} {
            puts $channel "[[$bterm getNet] getName] [[$box getTechLayer] getName] [join [box_of $box]]"
          }
        }
      }
    }
    close $channel
    progress collected

    # write the scratch DEF
    set channel [open $folder/region_head.def w]
    puts $channel "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;"
    puts $channel "UNITS DISTANCE MICRONS [$block getDbUnitsPerMicron] ;"
    puts $channel "DIEAREA ( [lindex $frame 0] [lindex $frame 1] ) ( [lindex $frame 2] [lindex $frame 3] ) ;"

    foreach grid [$block getTrackGrids] {
      set layer [[$grid getTechLayer] getName]
      foreach {axis coordinates} [list X [lmap x [$grid getGridX] {expr {$x >= [lindex $frame 0] && $x <= [lindex $frame 2] ? $x : [continue]}}] \
        Y [lmap y [$grid getGridY] {expr {$y >= [lindex $frame 1] && $y <= [lindex $frame 3] ? $y : [continue]}}]] {
        if {[llength $coordinates]} {
          foreach pattern [patterns $coordinates] {
            puts $channel "TRACKS $axis [lindex $pattern 0] DO [lindex $pattern 1] STEP [lindex $pattern 2] LAYER $layer ;"
          }
        }
      }
    }
    foreach {axis coordinates} [list X [lmap x $lines_x {expr {$x >= [lindex $frame 0] && $x <= [lindex $frame 2] ? $x : [continue]}}] \
      Y [lmap y $lines_y {expr {$y >= [lindex $frame 1] && $y <= [lindex $frame 3] ? $y : [continue]}}]] {
      foreach pattern [patterns $coordinates] {
        puts $channel "GCELLGRID $axis [lindex $pattern 0] DO [lindex $pattern 1] STEP [lindex $pattern 2] ;"
      }
    }

    # gather the supply shapes in the windows
    set supplies {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      set shapes {}
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          set box [box_of $sbox]
          if {![in_window $box]} {
            continue
          }
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
              set via [$sbox getBlockVia]
            }
            set bbox [$via getBBox]
            lappend shapes [list via [$via getName] [expr {[lindex $box 0] - [$bbox xMin]}] [expr {[lindex $box 1] - [$bbox yMin]}] {*}$box]
          } else {
            lappend shapes [list rect [[$sbox getTechLayer] getName] [expr {max([lindex $box 0], [lindex $frame 0])}] \
              [expr {max([lindex $box 1], [lindex $frame 1])}] [expr {min([lindex $box 2], [lindex $frame 2])}] [expr {min([lindex $box 3], [lindex $frame 3])}]]
          }
        }
      }
      lappend supplies [list $net $shapes]
    }

    # Write the block's own vias as plain rectangles. Tech vias come from the LEF.
    set block_vias [$block getVias]
    puts $channel "VIAS [llength $block_vias] ;"
    foreach via $block_vias {
      set line "- [$via getName]"
      foreach box [$via getBoxes] {
        append line " + RECT [[$box getTechLayer] getName] ( [$box xMin] [$box yMin] ) ( [$box xMax] [$box yMax] )"
      }
      puts $channel "$line ;"
    }
    puts $channel "END VIAS"

    puts $channel "COMPONENTS [dict size $instances] ;"
    dict for {name inst} $instances {
      lassign [$inst getLocation] x y
      puts $channel "- $name [[$inst getMaster] getName] + FIXED ( $x $y ) [dict get $::def_orient [$inst getOrient]] ;"
    }
    puts $channel "END COMPONENTS"

    # pins of the nets to route
    set pins {}
    foreach net $changed {
      foreach bterm [$net getBTerms] {
        set line "- [$bterm getName] + NET [$net getName] + DIRECTION [$bterm getIoType] + USE SIGNAL"
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            append line "\n  + PORT + LAYER [[$box getTechLayer] getName] ( [$box xMin] [$box yMin] ) ( [$box xMax] [$box yMax] ) + FIXED ( 0 0 ) N"
          }
        }
        lappend pins "$line ;"
      }
    }
    puts $channel "PINS [llength $pins] ;"
    foreach pin $pins {
      puts $channel $pin
    }
    puts $channel "END PINS"

    # Block the cut-away area on every routing layer, gcell by gcell. A gcell stays open only when it lies wholly
    # inside a window, where every shape of the block is in the scratch DEF.
    set cells_x [lmap x $lines_x {expr {$x >= [lindex $frame 0] && $x <= [lindex $frame 2] ? $x : [continue]}}]
    set cells_y [lmap y $lines_y {expr {$y >= [lindex $frame 1] && $y <= [lindex $frame 3] ? $y : [continue]}}]
    set open [dict create]
    foreach window $windows {
      lassign $window x1 y1 x2 y2
      for {set i 0} {$i < [llength $cells_x] - 1} {incr i} {
        if {[lindex $cells_x $i] < $x1 || [lindex $cells_x [expr {$i + 1}]] > $x2} {
          continue
        }
        for {set j 0} {$j < [llength $cells_y] - 1} {incr j} {
          if {[lindex $cells_y $j] >= $y1 && [lindex $cells_y [expr {$j + 1}]] <= $y2} {
            dict set open $i,$j 1
          }
        }
      }
    }
    set cut_away {}
    set growing [dict create]
    for {set j 0} {$j < [llength $cells_y] - 1} {incr j} {
      set runs {}
      set run ""
      for {set i 0} {$i <= [llength $cells_x] - 1} {incr i} {
        set blocked [expr {$i < [llength $cells_x] - 1 && ![dict exists $open $i,$j]}]
        if {$blocked && $run eq ""} {
          set run [lindex $cells_x $i]
        } elseif {!$blocked && $run ne ""} {
          lappend runs "$run [lindex $cells_x $i]"
          set run ""
        }
      }
      # extend the runs of the row below when they match
      set next [dict create]
      foreach run $runs {
        dict set next $run [expr {[dict exists $growing $run] ? [dict get $growing $run] : [lindex $cells_y $j]}]
      }
      dict for {run bottom} $growing {
        if {![dict exists $next $run]} {
          lappend cut_away [list [lindex $run 0] $bottom [lindex $run 1] [lindex $cells_y $j]]
        }
      }
      set growing $next
    }
    dict for {run bottom} $growing {
      lappend cut_away [list [lindex $run 0] $bottom [lindex $run 1] [lindex $cells_y end]]
    }
    puts "eco region: [llength $cut_away] blockage boxes for the cut-away area"
    set blockages {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      foreach box $cut_away {
        lappend blockages "- LAYER [$layer getName] RECT ( [lindex $box 0] [lindex $box 1] ) ( [lindex $box 2] [lindex $box 3] ) ;"
      }
    }
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[in_window [box_of $box]]} {
        lappend blockages "- LAYER [[$box getTechLayer] getName] RECT ( [$box xMin] [$box yMin] ) ( [$box xMax] [$box yMax] ) ;"
      }
    }
    puts $channel "BLOCKAGES [llength $blockages] ;"
    puts $channel [join $blockages \n]
    puts $channel "END BLOCKAGES"

    close $channel

    # supplies as special nets
    set channel [open $folder/region_supplies.def w]
    foreach entry $supplies {
      lassign $entry net shapes
      set line "- [$net getName]"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $instances [$inst getName]]} {
          append line " ( [$inst getName] [[$iterm getMTerm] getName] )"
        }
      }
      append line " + USE [$net getSigType]"
      foreach shape $shapes {
        if {[lindex $shape 0] eq "rect"} {
          lassign $shape kind layer x1 y1 x2 y2
          append line "\n  + ROUTED + RECT $layer ( $x1 $y1 ) ( $x2 $y2 )"
        }
      }
      set first 1
      foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
          lassign $shape kind name x y
          set via [$tech findVia $name]
          if {$via eq "NULL"} {
            set via [$block findVia $name]
          }
          append line [expr {$first ? "\n  + ROUTED " : "\n    NEW "}] "[[$via getBottomLayer] getName] 0 ( $x $y ) $name"
          set first 0
        }
      }
      puts $channel "$line ;"
    }
    close $channel

    # nets to route
    set channel [open $folder/region_nets.def w]
    foreach net $changed {
      set line "- [$net getName]"
      foreach bterm [$net getBTerms] {
        append line " ( PIN [$bterm getName] )"
      }
      foreach iterm [$net getITerms] {
        append line " ( [[$iterm getInst] getName] [[$iterm getMTerm] getName] )"
      }
      puts $channel "$line + USE [$net getSigType] ;"
    }
    close $channel

    # write the guides of the nets to route
    set channel [open $folder/region.guide w]
    foreach net $changed {
      puts $channel "[$net getName]\n("
      foreach guide [$net getGuides] {
        puts $channel "[join [box_of [$guide getBox]]] [[$guide getLayer] getName]"
      }
      puts $channel ")"
    }
    close $channel
    set channel [open $folder/region.nets w]
    puts $channel [join [lmap net $changed {$net getName}] \n]
    close $channel
    progress "cluster $number written"
  }
  puts [exec python3 $::env(DMAP_ROOT)/flow/eco_region_def.py held $scratch]
  progress "scratch DEFs written"
}
if {$step eq "splice"} {
  set changed [changed_nets $block]
  set channel [open $scratch/region.nets]
  set expected [lsort [split [string trim [read $channel]] \n]]
  close $channel
  if {[lsort [lmap net $changed {$net getName}]] ne $expected} {
    error "eco region: the nets without wires are not those of the scratch route"
  }

  # Rebuild each routed net's wiring from the scratch result, path by path, as read_def does.
  set routed {}
  foreach file [lsort [glob $scratch/region_*/region_wires.tcl]] {
    source $file
    lappend routed {*}$wiring
  }
  set encoder [odb::dbWireEncoder]
  set spliced 0
  foreach {name paths} $routed {
    set net [$block findNet $name]
    if {$net eq "NULL" || $name ni $expected} {
      error "eco region: the scratch route has wiring for $name, which is not a net to route"
    }
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    foreach path $paths {
      foreach item $path {
        switch [lindex $item 0] {
          path {
            set layer [$tech findLayer [lindex $item 1]]
            $encoder newPath $layer [lindex $item 2]
          }
          point {
            $encoder addPoint {*}[lrange $item 1 end]
          }
          via {
            set via [$tech findVia [lindex $item 1]]
            if {$via ne "NULL"} {
              $encoder addTechVia $via
            } else {
              set via [$block findVia [lindex $item 1]]
              if {$via eq "NULL"} {
                error "eco region: via [lindex $item 1] on $name is neither in the LEF nor in the block"
              }
              $encoder addVia $via
            }
          }
          rect {
            $encoder addRect {*}[lrange $item 1 end]
          }
          default {
            error "eco region: unknown wiring item $item on $name"
          }
        }
      }
    }
    $encoder end
    incr spliced
  }
  puts "eco region: wiring of $spliced nets spliced"
  progress spliced

  # stop on a routable net without wires
  set open [lmap net [changed_nets $block] {$net getName}]
  if {[llength $open]} {
    error "eco region: [llength $open] routable nets have no wires after the splice, first [lrange $open 0 4]"
  }

  # Stop on a pin that the spliced wiring does not reach. Shapes that touch on a layer, or through a via's own
  # layers, form one group, and every pin of the net must fall in the group of the first.
  set opens {}
  set open_boxes {}
  foreach name $expected {
    set net [$block findNet $name]
    set shapes {}
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "rect"} {
        lappend shapes [list [lindex $shape 1] {*}[lrange $shape 2 5]]
      } else {
        set via [$tech findVia [lindex $shape 1]]
        if {$via eq "NULL"} {
          set via [$block findVia [lindex $shape 1]]
        }
        lassign [lrange $shape 2 3] x y
        set group {}
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getType] eq "ROUTING"} {
            lappend group [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
              [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
          }
        }
        lappend shapes $group
      }
    }
    set terminals {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      lassign [$inst getLocation] x y
      set width [$master getWidth]
      set height [$master getHeight]
      set orient [$inst getOrient]
      if {$orient ni {R0 MX MY R180}} {
        error "eco region: [$inst getName] has orientation $orient, which the pin check does not handle"
      }
      set boxes {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
          }
          lassign [box_of $geometry] x1 y1 x2 y2
          if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
          }
          lappend boxes [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
      }
      lappend terminals [list "[$inst getName]/[[$iterm getMTerm] getName]" $boxes]
    }
    foreach bterm [$net getBTerms] {
      set boxes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] {*}[box_of $box]]
        }
      }
      lappend terminals [list [$bterm getName] $boxes]
    }
    # flood from the first terminal through touching shapes
    set pending [lindex $terminals 0 1]
    set reached $pending
    set left {}
    foreach shape $shapes {
      lappend left [expr {[llength [lindex $shape 0]] > 1 ? $shape : [list $shape]}]
    }
    while {[llength $pending]} {
      set front [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      set keep {}
      foreach group $left {
        set touched 0
        foreach box $group {
          if {[lindex $box 0] eq [lindex $front 0] && [overlaps [lrange $box 1 4] [lrange $front 1 4]]} {
            set touched 1
            break
          }
        }
        if {$touched} {
          lappend pending {*}$group
          lappend reached {*}$group
        } else {
          lappend keep $group
        }
      }
      set left $keep
    }
    foreach terminal [lrange $terminals 1 end] {
      set joined 0
      foreach box [lindex $terminal 1] {
        foreach other $reached {
          if {[lindex $box 0] eq [lindex $other 0] && [overlaps [lrange $box 1 4] [lrange $other 1 4]]} {
            set joined 1
            break
          }
        }
        if {$joined} {
          break
        }
      }
      if {!$joined} {
        lappend opens "$name at [lindex $terminal 0]"
        lappend open_boxes [list $name [lindex $terminal 1 0]]
      }
    }
  }
  # With DMAP_ECO_KEEP_MARKERS = 1 an unreached pin is written as a marker of the round (region_opens.rpt, in the
  # router's report format), so that the next round routes its net and the nets around the pin again.
  set keep_markers [expr {[info exists ::env(DMAP_ECO_KEEP_MARKERS)] && $::env(DMAP_ECO_KEEP_MARKERS)}]
  set channel [open $scratch/region_opens.rpt w]
  if {[llength $opens] && $keep_markers} {
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    foreach entry $open_boxes {
      lassign $entry name box
      lassign $box layer x1 y1 x2 y2
      puts $channel "violation type: Open"
      puts $channel "\tsrcs: net:$name"
      puts $channel [format "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer %s" [expr {$x1 / $micron}] [expr {$y1 / $micron}] \
        [expr {$x2 / $micron}] [expr {$y2 / $micron}] $layer]
    }
    puts "eco region: [llength $opens] pins are not reached by their net's wiring, kept for the next round: [lrange $opens 0 4]"
  }
  close $channel
  if {[llength $opens] && !$keep_markers} {
    error "eco region: [llength $opens] pins are not reached by their net's wiring, first [lrange $opens 0 4]"
  }
  if {![llength $opens]} {
    puts "eco region: every pin of the [llength $expected] routed nets is reached by its wiring"
  }

  # check the antenna rules on the routed nets
  set violations 0
  foreach name $expected {
    check_antennas -net $name -report_file $scratch/antenna_$name.rpt
    set violations [expr {$violations + [ant::antenna_violation_count]}]
  }
  if {$violations} {
    error "eco region: $violations antenna violations on the routed nets"
  }
  puts "eco region: no antenna violation on the routed nets"
  if {![design_is_routed]} {
    error "eco region: design_is_routed finds nets without routing"
  }

  set output [expr {[info exists ::env(DMAP_ECO_REGION_OUTPUT)] ? $::env(DMAP_ECO_REGION_OUTPUT) : "5_5_eco_region.odb"}]
  write_db $results/$output
  write_def $scratch/after.def
  progress written
}
