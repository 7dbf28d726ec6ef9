# Pin order of dmap

set root [file normalize [file join [file dirname [info script]] ..]]
set database $::env(CHECK_DB)
set order_file [expr {[info exists ::env(CHECK_PIN_ORDER)] ? $::env(CHECK_PIN_ORDER) : "$root/flow/pin_order.cfg"}]
set failed 0

proc verdict {name problems detail} {
  global failed
  if {[llength $problems]} {
    incr failed
    puts "FAIL $name: [llength $problems] problems, first: [join [lrange $problems 0 4] {; }]"
  } else {
    puts "PASS $name $detail"
  }
}

foreach file [list $database $order_file] {
  if {![file readable $file]} {
    error "pins: cannot read $file"
  }
}

# Take the edge, layer and matched x of the north and south pins from the floorplan rules, whose other verdicts are not judged here.
puts "pins: running check_floorplan.tcl on $database for its pin_sides rule"
set ::env(CHECK_PLACED) $database
if {![info exists ::env(CHECK_LEGALIZED)]} {
  set ::env(CHECK_LEGALIZED) 1
}
catch {exec openroad -no_init -no_splash -exit $root/scripts/check_floorplan.tcl 2>@1} floorplan_output
if {[regexp -line {^(PASS|FAIL) pin_sides.*$} $floorplan_output line result]} {
  puts "$line (from check_floorplan.tcl)"
  if {$result eq "FAIL"} {
    incr failed
  }
} else {
  puts [join [lrange [split $floorplan_output "\n"] end-10 end] "\n"]
  verdict pin_sides [list "check_floorplan.tcl gave no pin_sides verdict"] ""
}

# read the pin order
set rows [dict create]
set problems {}
set channel [open $order_file]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 5 || [lindex $line 0] ni {west east north south} || [lindex $line 2] ni {start middle end} ||
      ![string is double -strict [lindex $line 3]]} {
    error "pins: cannot read the line '$line' of $order_file"
  }
  lassign $line edge layer anchor offset port
  if {[dict exists $rows $port]} {
    lappend problems "$port appears twice in the pin order"
  }
  dict set rows $port [list $edge $layer $anchor $offset]
}
close $channel
puts "pins: [dict size $rows] ports in $order_file"

# read the database
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# match the ports with the pin order
set ports [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set ports [$bterm getName] $bterm
  }
}
foreach port [dict keys $ports] {
  if {![dict exists $rows $port]} {
    lappend problems "port $port is missing from the pin order"
  }
}
foreach port [dict keys $rows] {
  if {![dict exists $ports $port]} {
    lappend problems "$port of the pin order is not a port"
  }
}
verdict pin_order_ports $problems "([dict size $ports] signal ports, each once in the pin order)"

# hold each pin to the edge, layer and place of its row
set side_problems {}
set place_problems {}
set worst 0.0
dict for {port row} $rows {
  if {![dict exists $ports $port]} {
    continue
  }
  lassign $row edge layer anchor offset
  set bterm [dict get $ports $port]
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend side_problems "$port is not placed"
    continue
  }
  set box [$bterm getBBox]
  set placed_layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  switch $edge {
    west {set on_edge [expr {[$box xMin] == [$die xMin]}]}
    east {set on_edge [expr {[$box xMax] == [$die xMax]}]}
    south {set on_edge [expr {[$box yMin] == [$die yMin]}]}
    north {set on_edge [expr {[$box yMax] == [$die yMax]}]}
  }
  if {!$on_edge} {
    lappend side_problems "$port is not on the $edge edge"
  }
  if {$placed_layer ne $layer} {
    lappend side_problems "$port is on $placed_layer, not $layer"
  }
  if {$edge in {west east}} {
    set length [expr {[$die dy] / $micron}]
    set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  } else {
    set length [expr {[$die dx] / $micron}]
    set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  }
  set wanted [expr {[dict get {start 0.0 middle 0.5 end 1.0} $anchor] * $length + $offset}]
  set pitch [expr {[[$tech findLayer $layer] getPitch] / $micron}]
  set distance [expr {abs($along - $wanted)}]
  set worst [expr {max($worst, $distance / $pitch)}]
  if {$distance > $pitch} {
    lappend place_problems [format "%s at %.3f um, %.3f um from its place in the pin order" $port $along $distance]
  }
}
verdict pin_order_sides $side_problems "(every pin on the edge and layer that the pin order names)"
verdict pin_order_places $place_problems [format "(every pin within one track pitch of its place, worst %.2f pitch)" $worst]

# Follow a net back from an output port through buffers and inverters alone. Give the port reached and the inversions, or why it stops.
proc trace_back {bterm} {
  set net [$bterm getNet]
  set inversions 0
  set cells 0
  while {1} {
    foreach other [$net getBTerms] {
      if {$other ne $bterm && [$other getIoType] eq "INPUT"} {
        return [list port [$other getName] $inversions $cells]
      }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      return [list stop "[llength $drivers] drivers on [$net getName]" $inversions $cells]
    }
    set inst [[lindex $drivers 0] getInst]
    if {[[$inst getMaster] getType] eq "CORE_TIELOW"} {
      return [list low [$inst getName] $inversions $cells]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend inputs $iterm
      }
    }
    set master [[$inst getMaster] getName]
    if {[llength $inputs] != 1 || ![regexp {^(BUF|HB|INV)} $master]} {
      return [list stop "[$inst getName] ($master) is not a buffer" $inversions $cells]
    }
    incr cells
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} {
      return [list stop "[$inst getName] has an open input" $inversions $cells]
    }
    if {[$net getSigType] eq "GROUND"} {
      return [list low [$net getName] $inversions $cells]
    }
  }
}

# Name the slot, field and bit of a select or response pin. Slot 0 of the north edge is this block's own.
proc slot_of {name} {
  if {[regexp {^ahb_(hsel|hreadyout|hresp)$} $name -> field]} {
    return [list north 0 $field 0]
  }
  if {[regexp {^ahb_hrdata\[(\d+)\]$} $name -> bit]} {
    return [list north 0 hrdata $bit]
  }
  if {[regexp {^(ahbn|ahbs)_(hsel|hreadyout|hresp)\[(\d+)\]$} $name -> prefix field slot]} {
    set edge [expr {$prefix eq "ahbn" ? "north" : "south"}]
    return [list $edge [expr {$prefix eq "ahbn" ? $slot + 1 : $slot}] $field 0]
  }
  if {[regexp {^(ahbn|ahbs)_hrdata\[(\d+)\]$} $name -> prefix index]} {
    set edge [expr {$prefix eq "ahbn" ? "north" : "south"}]
    return [list $edge [expr {$index / 32 + ($prefix eq "ahbn")}] hrdata [expr {$index % 32}]]
  }
  return {}
}

# trace every pass-through output back to its input
set problems {}
set joined 0
set deepest 0
dict for {port bterm} $ports {
  if {![regexp {^(ahbs|ahbn)_} $port] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  lassign [trace_back $bterm] kind reached inversions cells
  set deepest [expr {max($deepest, $cells)}]
  set slot [slot_of $port]
  if {[llength $slot] && [lindex $slot 0] eq "south" && [lindex $slot 1] == 2} {
    if {$kind ne "low" || $inversions % 2} {
      lappend problems "$port of the last slot is not tied low"
    }
    continue
  }
  if {$kind ne "port"} {
    lappend problems "$port: $reached"
    continue
  }
  if {$inversions % 2} {
    lappend problems "$port is inverted from $reached"
  }
  if {[llength $slot]} {
    lassign $slot edge number field bit
    set expected [expr {$edge eq "south" ? $number + 1 : $number - 1}]
    if {[lrange [slot_of $reached] 1 end] ne [list $expected $field $bit]} {
      lappend problems "$port (slot $number) is joined to $reached, not to slot $expected"
      continue
    }
  } elseif {$reached ne [string map {ahbs_ ahb_} $port]} {
    lappend problems "$port is joined to $reached"
    continue
  }
  incr joined
}

# check that the last slot's responses are unread
foreach port [dict keys $ports ahbs_*] {
  set slot [slot_of $port]
  set bterm [dict get $ports $port]
  if {![llength $slot] || [lindex $slot 1] != 2 || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  if {[llength [[$bterm getNet] getITerms]]} {
    lappend problems "$port of the last slot is read"
  }
}
verdict slot_shift $problems "($joined pass-throughs of buffers alone, up to $deepest cells; south slot k joined to north slot k + 1, the last slot tied off)"

puts "check_pins: [expr {$failed ? "FAIL" : "PASS"}]"
if {$failed} {
  exit 1
}
