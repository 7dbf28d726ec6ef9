# dmap post-route repair without new wires: threshold-voltage swaps on the routed block
#
# The kit's LVT, RVT and SLVT cells of one function and size share their footprint and pin shapes, so a cell can take
# another flavour in place on a routed database: no wire, via or placement changes, and the extraction still holds.
# The stage times the routed block on its extraction (every corner loaded: the block has no generated clock, whose
# latency would mix the corners) and moves to SLVT
#   1. the driver of every pin over the slew limit, and
#   2. the combinational cells after the launching register on each functional setup path under the margin, and
#      the launching registers of the paths that are still under it once their other cells are all SLVT,
# leaving alone the clock network, clock gates, the pass-through repeaters (SLVT already), cells the flow does not
# use, and any cell with less than DMAP_VT_HOLD_GUARD ps of hold slack at any of its pins, since a faster cell takes
# hold slack from the paths through it. After the first round of swaps, without the extraction read again, the
# timer read a worst setup slack of -1039 ps where a new session on the saved database and the same extraction
# read -18.9 ps (the swaps were not traced further), so the extraction is read again after each round. The stage
# stops if hold ends worse than it began and under 5 ps, and writes the list of swaps to the reports.

source $::env(DMAP_ROOT)/flow/load.tcl
set input [expr {[info exists ::env(DMAP_VT_INPUT)] ? $::env(DMAP_VT_INPUT) : "5_3_route_eco.odb"}]
set margin [expr {[info exists ::env(DMAP_VT_MARGIN)] ? $::env(DMAP_VT_MARGIN) : 5.0}]
set hold_guard [expr {[info exists ::env(DMAP_VT_HOLD_GUARD)] ? $::env(DMAP_VT_HOLD_GUARD) : 10.0}]
load_stage $results/$input
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints func
set_dont_use $::env(DONT_USE_CELLS)

# Read an extraction of this same routed database, made in a session of its own (DMAP_ECO_SPEF). Extracting here
# rewrites the wires and drops the router's patches (255,432 to 928 on the sixth layout), and the database that this
# stage saves would keep the stacked vias bare.
if {![info exists ::env(DMAP_ECO_SPEF)] || ![file readable $::env(DMAP_ECO_SPEF)]} {
  error "eco vt: DMAP_ECO_SPEF must name an extraction of $input made in another session"
}
set spef $::env(DMAP_ECO_SPEF)
read_corners $spef
report_state 5_4_vt_before
set hold_before [sta::worst_slack -min]

# Instances that must keep their cell: the clock network's, the registers and latches, and the pass-through's.
set clock_insts [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      dict set clock_insts [[$iterm getInst] getName] 1
    }
  }
}
set through_insts [dict create]
foreach net [passthrough_nets] {
  foreach iterm [$net getITerms] {
    dict set through_insts [[$iterm getInst] getName] 1
  }
}

# The SLVT twin of an instance's cell, or "" when it has none that the flow may use.
proc slvt_twin {inst_name {registers 0}} {
  global block clock_insts through_insts
  set ::twin_reason "not found"
  set sta_inst [sta::find_instance $inst_name]
  if {$sta_inst eq "NULL" || $sta_inst eq ""} {
    error "eco vt: instance $inst_name not found"
  }
  set inst [sta::sta_to_db_inst $sta_inst]
  set inst_name [$inst getName]
  set master [$inst getMaster]
  set name [$master getName]
  set register [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]
  # a register's clock pin is on a clock net; its outputs are checked below
  set ::twin_reason "clock or pass-through net"
  if {([dict exists $clock_insts $inst_name] && !($register && $registers)) || [dict exists $through_insts $inst_name]} {
    return ""
  }
  set ::twin_reason "SLVT already or not a kit cell"
  if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin_name]} {
    return ""
  }
  set ::twin_reason "cell not used by the flow"
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $twin_name]} {
      return ""
    }
  }
  # A cell that carries a clock belongs to the clock network; a register's clock pin is skipped where registers
  # may change, and its outputs must carry none.
  foreach pin [get_pins -of_objects $sta_inst] {
    if {$register && [get_property $pin direction] eq "input"} {
      continue
    }
    if {[get_property $pin clocks] ne ""} {
      set ::twin_reason "[get_full_name $pin] carries a clock"
      return ""
    }
  }
  set ::twin_reason "register or clock gate"
  set lib_cell [get_lib_cells -quiet */$twin_name]
  # the kit's clock gates always keep their cell, registers and latches unless allowed
  if {$lib_cell eq "" || [string match ICG* $name] || ($register && !$registers)} {
    return ""
  }
  set ::twin_reason "no SLVT twin of the same footprint"
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return $twin_name
}

# Worst hold slack at any pin of an instance, over the loaded corners.
proc hold_slack {inst_name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [sta::find_instance $inst_name]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Read the hold slack of instances before a round's swaps.
set hold_before_swaps [dict create]
proc read_hold_slack {names} {
  set ::hold_before_swaps [dict create]
  foreach name $names {
    set inst [sta::find_instance $name]
    if {$inst ne "NULL" && $inst ne ""} {
      dict set ::hold_before_swaps [[sta::sta_to_db_inst $inst] getName] [hold_slack $name]
    }
  }
}

set swaps {}
proc swap_to_slvt {inst_name reason {registers 0}} {
  global swaps hold_guard
  set twin [slvt_twin $inst_name $registers]
  if {$twin eq ""} {
    return 0
  }
  # the hold slack read before this round's first swap, since a swap leaves the timing at its nets stale
  set hold [expr {[dict exists $::hold_before_swaps $inst_name] ? [dict get $::hold_before_swaps $inst_name] : [hold_slack $inst_name]}]
  if {$hold < $hold_guard} {
    set ::twin_reason "hold slack [format %.1f $hold] ps under the guard"
    puts "eco vt: $inst_name kept ([get_property [sta::find_instance $inst_name] ref_name]), hold slack $hold ps"
    return 0
  }
  set old [get_property [sta::find_instance $inst_name] ref_name]
  if {![replace_cell [sta::find_instance $inst_name] $twin]} {
    error "eco vt: $inst_name could not take $twin"
  }
  lappend swaps [list $inst_name $old $twin $reason]
  return 1
}

# DMAP_VT_ONLY lists instance name patterns to move instead of steps 1 and 2, under the same rules (an ECO that
# integration asks for by name).
if {[info exists ::env(DMAP_VT_ONLY)]} {
  set listed [get_cells -quiet $::env(DMAP_VT_ONLY)]
  set moved 0
  read_hold_slack [lmap cell $listed {get_full_name $cell}]
  foreach cell $listed {
    incr moved [swap_to_slvt [get_full_name $cell] "listed"]
  }
  puts "eco vt: [llength $listed] listed instances, $moved moved to SLVT"
} else {
  # 1. Slew: the driver of each pin over the limit.
  report_check_types -max_slew -violators > $reports/5_4_vt_slew_before.rpt
  set slew_pins {}
  foreach line [split [read [set channel [open $reports/5_4_vt_slew_before.rpt]]] \n][close $channel] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend slew_pins $pin
    }
  }
  set drivers {}
  foreach name [lsort -unique $slew_pins] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco vt: slew pin $name not found"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  read_hold_slack $drivers
  foreach name [lsort -unique $slew_pins] {
    set pin [sta::find_pin $name]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst_name [get_full_name [get_cells -of_objects $driver]]
      set master [get_property [sta::find_instance $inst_name] ref_name]
      if {[swap_to_slvt $inst_name "slew at $name" 1]} {
        puts "eco vt: slew at $name, driver $inst_name $master -> SLVT"
      } else {
        puts "eco vt: slew at $name, driver $inst_name $master keeps its cell: $::twin_reason"
      }
    }
  }

  if {[llength $swaps]} {
    read_corners $spef
  }

  # 2. Setup: rounds over the functional paths under the margin, worst first.
  for {set round 1} {$round <= 10} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    set swapped 0
    set ported 0
    # Collect the cells first: a swap leaves the paths found before it stale.
    set cells {}
    set launchers {}
    foreach path $paths {
      if {[get_property [get_property $path startpoint] is_port] || [get_property [get_property $path endpoint] is_port]} {
        incr ported
      }
      set launched 0
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {!$launched} {
          if {[get_property $pin direction] eq "output"} {
            set launched 1
            lappend launchers [get_full_name [get_cells -of_objects $pin]]
          }
          continue
        }
        if {[get_property $pin direction] eq "output"} {
          lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
      }
    }
    set found [llength $paths]
    set paths {}
    read_hold_slack [lsort -unique [concat $cells $launchers]]
    foreach inst_name [lsort -unique $cells] {
      incr swapped [swap_to_slvt $inst_name "setup round $round"]
    }
    # The launching registers only once their paths have no other cell to give (the hold guard covers their outputs).
    if {$swapped == 0} {
      foreach inst_name [lsort -unique $launchers] {
        incr swapped [swap_to_slvt $inst_name "setup round $round, launch" 1]
      }
    }
    # A swap drops the extracted parasitics of the nets at the cell, so the next round reads the extraction again.
    if {$swapped} {
      read_corners $spef
    }
    puts "eco vt: setup round $round, $found paths under $margin ps ($ported from or to a port), $swapped cells to SLVT, worst [format %.1f [sta::worst_slack -max]] ps"
    if {$swapped == 0} {
      break
    }
  }
}

set channel [open $reports/5_4_vt_swaps.txt w]
puts $channel "# instance old_cell new_cell reason"
foreach swap $swaps {
  puts $channel [join $swap "\t"]
}
close $channel
puts "eco vt: [llength $swaps] instances moved to SLVT, list in $reports/5_4_vt_swaps.txt"

read_corners $spef
report_state 5_4_vt_after
report_check_types -max_slew -violators > $reports/5_4_vt_slew_after.rpt
puts [read [set channel [open $reports/5_4_vt_slew_after.rpt]]][close $channel]
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 5 -format end
set hold_after [sta::worst_slack -min]
puts "eco vt: worst hold slack $hold_before ps before, $hold_after ps after"
if {$hold_after < $hold_before && $hold_after < 5.0} {
  error "eco vt: hold fell from $hold_before to $hold_after ps"
}
write_db $results/5_4_vt_swap.odb
