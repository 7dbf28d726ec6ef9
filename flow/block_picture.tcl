# Block picture boxes

set database $::env(PICTURE_DB)
set output $::env(PICTURE_BOXES)
if {![file readable $database]} {
  error "picture: cannot read $database"
}
read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
puts "picture: $database"

proc um {value} {
  return [format %.3f [expr {$value / $::micron}]]
}

proc box_text {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

proc unit_of {inst} {
  set unit [join [lrange [split [$inst getName] /] 0 end-1] /]
  return [expr {$unit eq {} ? {top} : [string map {\\ {}} $unit]}]
}

set channel [open $output w]
set die [$block getDieArea]
puts $channel "die [box_text $die] [file tail $database]"

# write the macros and standard cells
set macros 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $channel "macro [box_text [$inst getBBox]] [$inst getName]"
    incr macros
  } elseif {[$master getType] eq "CORE"} {
    puts $channel "cell [box_text [$inst getBBox]] [unit_of $inst]"
    incr cells
  }
}
puts "picture: $macros macros, $cells standard cells"
if {!$macros} {
  close $channel
  error "picture: $database has no macro"
}

# Follow clk_core from its port through buffers, inverters and clock gates, and count the clock pins below each net.
proc clock_cell {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[string match ICG* [$master getName]]} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
  }
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc count_sinks {net} {
  global sinks clock_cells
  if {[dict exists $sinks [$net getName]]} {
    return [dict get $sinks [$net getName]]
  }
  dict set sinks [$net getName] 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![clock_cell $iterm]} {
      incr count
      continue
    }
    set inst [$iterm getInst]
    dict set clock_cells [$inst getName] $inst
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        incr count [count_sinks [$other getNet]]
      }
    }
  }
  dict set sinks [$net getName] $count
  return $count
}

set clock_port [$block findBTerm clk_core]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  close $channel
  error "picture: $database has no clk_core net"
}
set sinks [dict create]
set clock_cells [dict create]
set clock_pins [count_sinks [$clock_port getNet]]

# Draw as trunk every clock net that carries at least 1/32 of the clock pins. This takes the root, trunk and tap nets of the project's tree and stops above the branch buffers.
set trunk_floor [expr {max(1, $clock_pins / 32)}]
set trunk_nets {}
dict for {name count} $sinks {
  if {$count >= $trunk_floor} {
    lappend trunk_nets [$block findNet $name]
  }
}
set roles [dict create]
dict for {name inst} $clock_cells {
  set role [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "buffer"}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict get $sinks [[$iterm getNet] getName]] >= $trunk_floor} {
      set role trunk
    }
  }
  dict incr roles $role
  puts $channel "clock [box_text [$inst getBBox]] $role [$inst getName]"
}
puts "picture: clk_core has $clock_pins clock pins on [dict size $sinks] nets, [dict size $clock_cells] tree cells ($roles), [llength $trunk_nets] trunk nets"
if {![dict size $clock_cells] || ![dict exists $roles trunk]} {
  close $channel
  error "picture: no clk_core tree cell found in $database"
}

# Find the pass-through chains: an output port that dont-touch buffers alone connect to an input port.
proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

set through_nets {}
set repeaters 0
set branches 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  set net [$port getNet]
  set chain {}
  set nets [list $net]
  while {[input_port $net] eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![[$driver getInst] isDoNotTouch] || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    lappend chain $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    lappend nets $net
  }
  if {[input_port $net] eq "" || ![llength $chain]} {
    continue
  }
  foreach inst $chain {
    puts $channel "repeater [box_text [$inst getBBox]] [$inst getName]"
    incr repeaters
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst isDoNotTouch] && [lsearch -exact $chain $inst] < 0} {
      puts $channel "branch [box_text [$inst getBBox]] [$inst getName]"
      incr branches
    }
  }
  lappend through_nets {*}$nets
}
puts "picture: [llength $through_nets] pass-through nets, $repeaters repeaters, $branches branch buffers"
if {!$repeaters} {
  close $channel
  error "picture: no pass-through repeater found in $database"
}

# Write each net's routed segments, or straight lines from its driver to its loads where it has no detailed route.
proc pin_point {object} {
  if {[string match *dbITerm* $object]} {
    return [lrange [$object getAvgXY] 1 2]
  }
  set box [$object getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc write_net {channel class net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    set count 0
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set segment [$shape cget -shape]
        if {![$segment isSegment]} {
          continue
        }
        set half [expr {min([$segment getDX], [$segment getDY]) / 2}]
        if {[$segment getDX] >= [$segment getDY]} {
          set y [expr {([$segment yMin] + [$segment yMax]) / 2}]
          set ends [list [expr {[$segment xMin] + $half}] $y [expr {[$segment xMax] - $half}] $y]
        } else {
          set x [expr {([$segment xMin] + [$segment xMax]) / 2}]
          set ends [list $x [expr {[$segment yMin] + $half}] $x [expr {[$segment yMax] - $half}]]
        }
        puts $channel "wire $class [join [lmap value $ends {um $value}]] [[$segment getTechLayer] getName]"
        incr count
      }
    }
    return [list routed $count]
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    } else {
      lappend loads $bterm
    }
  }
  if {$driver eq ""} {
    return [list open 0]
  }
  lassign [pin_point $driver] x y
  foreach load $loads {
    lassign [pin_point $load] load_x load_y
    puts $channel "flight $class [um $x] [um $y] [um $load_x] [um $load_y]"
  }
  return [list flight [llength $loads]]
}

foreach {class nets} [list clock $trunk_nets passthrough $through_nets] {
  set tally [dict create routed 0 flight 0 open 0]
  set lines 0
  foreach net $nets {
    lassign [write_net $channel $class $net] kind count
    dict incr tally $kind
    incr lines $count
  }
  puts "picture: $class nets [dict get $tally routed] routed, [dict get $tally flight] drawn from driver to loads, [dict get $tally open] without a driver, $lines lines"
}
# write the M6 and M7 routing blockages and supply stripes, and the pass-through's guides there where it has no wire
set blockages 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] in {M6 M7}} {
    puts $channel "blockage [box_text $box] [[$box getTechLayer] getName]"
    incr blockages
  }
}
set stripes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
        puts $channel "stripe [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]] M7"
        incr stripes
      }
    }
  }
}
set guides 0
foreach net $through_nets {
  if {[$net getWire] ne "NULL"} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] in {M6 M7}} {
      puts $channel "guide [box_text [$guide getBox]] [[$guide getLayer] getName]"
      incr guides
    }
  }
}
puts "picture: $blockages M6 and M7 blockages, $stripes M7 stripes, $guides pass-through guides on M6 and M7"
close $channel
puts "picture: boxes written to $output"
