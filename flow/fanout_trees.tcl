# Scan-control and reset trees

set block [ord::get_db_block]
set db [ord::get_db]
set leaf_fanout $::env(DMAP_TREE_LEAF_FANOUT)
set branch_fanout $::env(DMAP_TREE_BRANCH_FANOUT)
set slew_target $::env(DMAP_TREE_SLEW)
set buffer_sizes $::env(DMAP_TREE_BUFFERS)

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect the loads below a net through its buffers, and the buffers themselves.
proc tree_loads {net} {
  set loads {}
  set buffers {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set output [expr {[is_buffer $inst] ? [[$inst findITerm Y] getNet] : "NULL"}]
        if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
          lappend buffers $inst
          lappend next $output
        } else {
          lappend loads $iterm
        }
      }
    }
    set front $next
  }
  list $loads $buffers
}

# Tell whether a pin lies on the pass-through, whose nets are dont-touch and routed on M6 and M7.
proc on_passthrough {pin} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $pin]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      return 0
    }
    set net [$iterm getNet]
  }
  expr {$net ne "NULL" && [$net isDoNotTouch]}
}

# Count the pins over the slew, capacitance and fanout limits at each corner, with the scan controls free. The
# pass-through is counted apart: the placement estimate gives its M7 wires the average resistance of every layer,
# 2.6 times M7's, so it is judged on its own route at global route.
proc electrical_misses {label} {
  set total 0
  foreach corner $::env(CORNERS) {
    set report $::reports/4_1_scan_${label}_electrical_$corner.rpt
    report_check_types -corner $corner -max_slew -max_capacitance -max_fanout -violators -max_count 1000000 > $report
    set counts [dict create slew 0 capacitance 0 fanout 0]
    set through 0
    set check ""
    set channel [open $report]
    while {[gets $channel line] >= 0} {
      if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
        set check $kind
      } elseif {[string match *VIOLATED* $line] && $check ne ""} {
        if {[on_passthrough [lindex $line 0]]} {
          incr through
        } else {
          dict incr counts $check
          incr total
        }
      }
    }
    close $channel
    puts "fanout: $label $corner, pins over the limit: slew [dict get $counts slew], capacitance [dict get $counts capacitance], fanout [dict get $counts fanout], and $through on the pass-through"
  }
  return $total
}

proc report_slack {label} {
  puts "fanout: $label, worst slack in mode func"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# Split points {object x y} into groups of at most fanout, cutting the wider side where the group counts stay even.
proc cluster {points fanout} {
  set groups [expr {([llength $points] + $fanout - 1) / $fanout}]
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set cut [expr {round([llength $points] * double($groups / 2) / $groups)}]
  concat [cluster [lrange $sorted 0 [expr {$cut - 1}]] $fanout] [cluster [lrange $sorted $cut end] $fanout]
}

# Worst slew at the loads of a buffer's output.
proc load_slew {buffer} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$buffer getName]/Y]] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Take each buffer to the next size until the slew at every one of its loads is at most the target.
proc size_buffers {buffers} {
  set drives [lmap size $::buffer_sizes {regexp -inline {[0-9]+} $size}]
  for {set round 1} {$round <= [llength $::buffer_sizes]} {incr round} {
    set upsized 0
    foreach name $buffers {
      set buffer [[ord::get_db_block] findInst $name]
      if {$buffer eq "NULL" || [load_slew $buffer] <= $::slew_target} {
        continue
      }
      regexp {^BUFx([0-9]+)} [[$buffer getMaster] getName] -> drive
      set index 0
      while {$index < [llength $drives] && [lindex $drives $index] <= $drive} {
        incr index
      }
      if {$index < [llength $drives]} {
        replace_cell [get_cells $name] [lindex $::buffer_sizes $index]
        incr upsized
      }
    }
    puts "fanout: sizing round $round, $upsized buffers upsized"
    if {$upsized == 0} {
      break
    }
  }
}

# read the modes' constraints and time the block as stitched
set ::clock_tree_built 1
read_constraints func
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_slack before
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
electrical_misses before

# Find the roots: each scan control after its port buffer, and every net within three gates of a reset pin that reaches more
# loads than a leaf may drive. The scan bypass of every reset synchronizer and of the readout's reset copy takes the pin
# itself, so each synchronized reset lies in the pin's combinational fan-out.
set roots [dict create]
foreach port {scan_en scan_mode} {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  dict set roots [$net getName] [list $net $port]
}
foreach port {rst_core_n rst_fab_n} {
  set front [list [[$block findBTerm $port] getNet]]
  for {set depth 0} {$depth <= 3} {incr depth} {
    set next {}
    foreach net $front {
      lassign [tree_loads $net] loads
      if {$depth > 0 && [llength $loads] > $leaf_fanout && ![dict exists $roots [$net getName]]} {
        dict set roots [$net getName] [list $net $port]
      }
      foreach iterm $loads {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
}

# Build each tree: cluster the loads by location, a buffer at each cluster's centre, and again on those buffers until one is left.
set new_buffers {}
set tree_index 0
dict for {name entry} $roots {
  lassign $entry root port
  lassign [tree_loads $root] loads old_buffers
  if {[llength $loads] <= $leaf_fanout} {
    puts "fanout: [$root getName] from $port drives [llength $loads] loads directly"
    continue
  }

  # remove the buffers that repair or the scan swap put there
  foreach buffer $old_buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }

  set points [lmap iterm $loads {list $iterm {*}[center [[$iterm getInst] getBBox]]}]
  set fanout $leaf_fanout
  set level 0
  set counts {}
  while {1} {
    set groups [cluster $points $fanout]
    set points {}
    foreach group $groups {
      set index [llength $points]
      set buffer [odb::dbInst_create $block [$db findMaster [lindex $buffer_sizes 0]] tree${tree_index}_${level}_$index]
      set net [odb::dbNet_create $block tree${tree_index}_${level}_${index}_net]
      [$buffer findITerm Y] connect $net
      set x 0
      set y 0
      foreach point $group {
        lassign $point iterm point_x point_y
        $iterm disconnect
        $iterm connect $net
        incr x $point_x
        incr y $point_y
      }
      set master [$buffer getMaster]
      $buffer setLocation [expr {$x / [llength $group] - [$master getWidth] / 2}] [expr {$y / [llength $group] - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      lappend new_buffers [$buffer getName]
      lappend points [list [$buffer findITerm A] {*}[center [$buffer getBBox]]]
    }
    lappend counts [llength $groups]
    set fanout $branch_fanout
    incr level
    if {[llength $points] == 1} {
      break
    }
  }
  [lindex $points 0 0] connect $root
  puts "fanout: tree$tree_index on [$root getName] from $port, [llength $loads] loads, [llength $old_buffers] buffers removed, [join [lreverse $counts] { / }] buffers from the root down"
  dict set roots $name [list $root $port $tree_index]
  incr tree_index
}

# legalize the tree buffers
detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement

# size each buffer from the load that it drives
size_buffers $new_buffers
detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement
electrical_misses trees

# The widest levels span more wire than a buffer can drive within the target, so repair the tree nets alone to the target
# with every other net held, then the rest of the block to the limit.
report_check_types -max_slew -max_count 1 > $reports/4_1_scan_slew_limit.rpt
if {![regexp -line {^\S+\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+} [read [set channel [open $reports/4_1_scan_slew_limit.rpt]]][close $channel] -> slew_limit]} {
  error "fanout: no slew limit found in $reports/4_1_scan_slew_limit.rpt"
}
set tree_nets [dict create]
dict for {name entry} $roots {
  lassign $entry root port tree
  if {$tree ne ""} {
    lassign [tree_loads $root] loads buffers
    foreach net [concat [list $root] [lmap buffer $buffers {[$buffer findITerm Y] getNet}]] {
      dict set tree_nets [$net getName] 1
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {![dict exists $tree_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts [format "fanout: %d tree nets repaired to %.0f ps, %.1f%% under the limit of %.0f ps" \
  [dict size $tree_nets] $slew_target [expr {100.0 * (1 - $slew_target / $slew_limit)}] $slew_limit]
repair_design -slew_margin [expr {100.0 * (1 - $slew_target / $slew_limit)}]
foreach net $held {
  $net setDoNotTouch 0
}
repair_design
detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement

# An output behind a tree waits for every level of it (pil_ready behind the reset tree missed its budget by 24.0 ps
# on the routed third layout), so a tree-driven load on an output's worst path in mode func moves up its tree while
# the port has less than 40 ps of setup slack: the margin that covers 90% of port endpoints from the global-route
# estimate to the extraction with the flow's settings (runs/grt_calibration.rst).
source $::env(DMAP_ROOT)/flow/tree_taps.tcl
set_case_analysis 0 $scan_controls
lift_tree_taps 40 "fanout tap" $slew_limit
unset_case_analysis $scan_controls
estimate_parasitics -placement
electrical_misses lifted

# size every buffer of the trees again, those of the repair too
set tree_buffers {}
dict for {name entry} $roots {
  lassign $entry root port tree
  if {$tree ne ""} {
    lassign [tree_loads $root] loads buffers
    lappend tree_buffers {*}[lmap buffer $buffers {$buffer getName}]
  }
}
size_buffers $tree_buffers
electrical_misses sized

# Repair leaves clock nets alone, so each clock gate whose output is over the limit takes the next size, up to ICGx5.
# The tone buffer's bank gates (ICGx1 from the RTL) drive their macros' clock pins directly.
for {set round 1} {$round <= 4} {incr round} {
  set upsized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^ICGx([1-4])_(ASAP7_75t_.*)$} $master -> size flavour] && [get_property [get_pins [$inst getName]/GCLK] slew_max] > $slew_limit} {
      replace_cell [get_cells [$inst getName]] ICGx[expr {$size + 1}]_$flavour
      puts "fanout: clock gate [$inst getName] $master -> ICGx[expr {$size + 1}]_$flavour"
      incr upsized
    }
  }
  if {$upsized == 0} {
    break
  }
}
detailed_placement -max_displacement {1000 200}
check_placement -verbose
estimate_parasitics -placement

# repair what the tap moves, the sizing and the legalization left over a limit
if {[electrical_misses legalized] > 0} {
  repair_design
  detailed_placement -max_displacement {1000 200}
  check_placement -verbose
  estimate_parasitics -placement
}

# Check every tree: no driver over its fanout, no pin over the slew target.
set failures {}
dict for {name entry} $roots {
  lassign $entry root port tree
  if {$tree eq ""} {
    continue
  }
  lassign [tree_loads $root] loads buffers
  set worst_fanout 0
  foreach net [concat [list $root] [lmap buffer $buffers {[$buffer findITerm Y] getNet}]] {
    set fanout 0
    foreach iterm [$net getITerms] {
      incr fanout [$iterm isInputSignal]
    }
    set worst_fanout [expr {max($worst_fanout, $fanout)}]
  }
  set worst_slew 0.0
  set buffer_slew 0.0
  foreach buffer $buffers {
    set slew [load_slew $buffer]
    set buffer_slew [expr {max($buffer_slew, [get_property [get_pins [$buffer getName]/A] slew_max])}]
    set worst_slew [expr {max($worst_slew, $slew)}]
  }
  puts [format "fanout: tree%d on %s from %s, %d loads, %d buffers, fanout at most %d, slew at the loads %.1f ps, at the buffers %.1f ps" \
    $tree [$root getName] $port [llength $loads] [llength $buffers] $worst_fanout $worst_slew $buffer_slew]
  if {$worst_fanout > $leaf_fanout} {
    lappend failures "tree$tree drives $worst_fanout loads from one pin"
  }
  if {max($worst_slew, $buffer_slew) > $slew_target} {
    lappend failures "tree$tree has [expr {max($worst_slew, $buffer_slew)}] ps at a pin"
  }
}
set misses [electrical_misses after]
if {$misses > 0} {
  lappend failures "$misses pins over a limit"
}
set_case_analysis 0 $scan_controls
report_slack after
if {[llength $failures]} {
  error "fanout: [join $failures {; }]"
}
puts "fanout: every tree within its fanout and slew target, no pin over a limit at any corner"
