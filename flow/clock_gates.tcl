# Clock gate split

# Give each clock gate at most DMAP_GATE_SINKS registers, copies placed at their registers' centre, so that a gated branch is as shallow as a register leaf.
set block [ord::get_db_block]
set db [ord::get_db]
set limit $::env(DMAP_GATE_SINKS)
set gate_master [$db findMaster $::env(DMAP_GATE_CELL)]

# split a list of sink pins in two along the longer side, until each part fits
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$height > $width ? 2 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list $sink {*}[lrange [$sink getAvgXY] 1 2]]
  }
  set sorted {}
  foreach item [lsort -integer -index $index $keyed] {
    lappend sorted [lindex $item 0]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_sinks [lrange $sorted $half end] $limit]]
}

# move a gate to the centre of its sinks
proc place_at_centre {inst sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set count [llength $sinks]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
      if {[$iterm getInst] ne $gate} {
        lappend sinks $iterm
      }
    }
  }

  # upsize the gate and keep the first group on it
  $gate swapMaster $gate_master
  set groups [split_sinks $sinks $limit]
  place_at_centre $gate [lindex $groups 0]

  # give every further group a copy of its own
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$gate getName]_copy_$index"
    set copy [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_copy_$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      $sink disconnect
      $sink connect $net
    }
    place_at_centre $copy $group
    incr copies
  }
  puts "clock gates: [$gate getName] [llength $sinks] sinks in [llength $groups] groups"
}
puts "clock gates: [llength $gates] gates, $copies copies added"
