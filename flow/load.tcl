# dmap common stage setup

set results $::env(DMAP_RESULTS)
set reports $::env(DMAP_REPORTS)
file mkdir $results $reports

# read the libraries at both corners
proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

# load a saved stage
proc load_stage {odb} {
  read_libraries
  read_db $odb
  set_parasitic_layers
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
}

proc set_parasitic_layers {} {
  source $::env(SET_RC_TCL)
  # The platform gives M8 and M9 no resistance, which stops power-grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5

  # Raise the capacitance of long M5 and M7 wires, which couple more than the platform's average, to the fit on the
  # second layout's extraction (runs/grt_calibration.rst). This moves only global-route estimates.
  set_layer_rc -layer M2 -resistance 5.11283E-02 -capacitance 1.42660E-01
  set_layer_rc -layer M3 -resistance 3.73160E-02 -capacitance 1.48172E-01
  set_layer_rc -layer M4 -resistance 2.12648E-02 -capacitance 1.80641E-01
  set_layer_rc -layer M5 -resistance 2.04175E-02 -capacitance 2.04791E-01
  set_layer_rc -layer M6 -resistance 1.27899E-02 -capacitance 1.60227E-01
  set_layer_rc -layer M7 -resistance 1.41833E-02 -capacitance 1.93336E-01
}

# Read an SDC and stop on any name that matches nothing. The timer only warns about those.
proc read_constraints {mode} {
  global unmatched
  set unmatched {}
  rename ::sta::sta_warn ::sta::sta_warn_loose
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::unmatched $message
    }
    ::sta::sta_warn_loose $id $message
  }
  set failed [catch {read_sdc $::env(DMAP_ROOT)/constraints/dmap_$mode.sdc} error]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_loose ::sta::sta_warn
  if {$failed} {
    error "constraints: dmap_$mode.sdc failed: $error"
  }
  if {[llength $unmatched]} {
    error "constraints: [llength $unmatched] names in dmap_$mode.sdc match nothing: [join $unmatched {; }]"
  }
  puts "constraints: dmap_$mode.sdc read, every name matched"
}

# Stop on an unconstrained endpoint.
proc check_constrained {stage} {
  set report $::reports/${stage}_check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
  set text [string trim [read [set channel [open $report]]][close $channel]]
  if {$text ne ""} {
    puts $text
    error "constraints: check_setup reports problems, see $report"
  }
  puts "constraints: every endpoint is constrained"
}

# Stop on a path between the two clocks that is timed by their edges rather than bounded as a crossing.
proc check_crossings {} {
  set timed {}
  foreach {from to} {clk_fab clk_core clk_core clk_fab} {
    set path_ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    foreach path_end $path_ends {
      if {![$path_end is_path_delay]} {
        lappend timed [get_full_name [get_property $path_end endpoint]]
      }
    }
    puts "crossings: [llength $path_ends] endpoints from $from to $to"
  }
  if {[llength $timed]} {
    error "crossings: [llength $timed] paths between the clocks have no bound of their own, first [lrange $timed 0 4]"
  }
  puts "crossings: every path between the clocks is bounded"
}

# Stop on an instance supply pin that is on no net.
proc check_supplies {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "supplies: [llength $loose] supply pins are on no net, first [lrange $loose 0 4]"
  }
  puts "supplies: every supply pin is connected"
}

# Stop on a macro outside the core, off the grid or over another.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro_instances]]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: [$macro getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macros: [$macro getName] is off the manufacturing grid"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macros: [$macro getName] is not fixed"
    }
  }
  foreach first $macros {
    foreach second $macros {
      set a [$first getBBox]
      set b [$second getBBox]
      if {$first ne $second && min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
        error "macros: [$first getName] overlaps [$second getName]"
      }
    }
  }
  puts "macros: [llength $macros] macros inside the core, on the grid, fixed and apart"
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
      lappend found $inst
    }
  }
  return $found
}

# Find the gap, in database units, between two macros stacked in a column. The kit counts an obstruction at its full
# width (USEMINSPACING OBS OFF), so a signal pin next to the south or north edge lies within the wide-metal spacing
# of the next macro's obstruction. The gap makes up the shortfall, rounded up to the pin layer's pitch so that every
# pin stays on track.
proc macro_gap {master} {
  set clearance [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set edge [expr {min([$box yMin], [$master getHeight] - [$box yMax])}]
        if {$edge < $clearance} {
          set clearance $edge
          set layer [$box getTechLayer]
        }
      }
    }
  }
  set spacing [$layer getSpacing [expr {min([$master getWidth], [$master getHeight])}] 0]
  set pitch [$layer getPitch]
  return [expr {max(0, ($spacing - $clearance + $pitch - 1) / $pitch) * $pitch}]
}

# Find the nets between the pass-through ports. Walk forward from the inputs and back from the outputs through
# combinational cells. Every AHB port counts, so the request (ahb_* to ahbs_*) is found too.
proc passthrough_nets {} {
  set block [ord::get_db_block]
  set sequential {DFF|SDF|ICG|DHL|DLL|fakeram}
  foreach direction {INPUT OUTPUT} {
    set reached($direction) [dict create]
    set front {}
    foreach bterm [$block getBTerms] {
      if {[string match ahb* [$bterm getName]] && [$bterm getIoType] eq $direction} {
        lappend front [$bterm getNet]
      }
    }
    while {[llength $front]} {
      set next {}
      foreach net $front {
        if {[dict exists $reached($direction) [$net getName]]} {
          continue
        }
        dict set reached($direction) [$net getName] $net
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[regexp $sequential [[$inst getMaster] getName]]} {
            continue
          }
          if {$direction eq "INPUT" && [$iterm isInputSignal]} {
            foreach other [$inst getITerms] {
              if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
            foreach other [$inst getITerms] {
              if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set front $next
    }
  }
  set nets {}
  dict for {name net} $reached(INPUT) {
    if {[dict exists $reached(OUTPUT) $name]} {
      lappend nets $net
    }
  }
  return $nets
}

# Give the pass-through nets double width and spacing. The resistance-aware layer assignment then takes them to M6 and M7, and their resistance halves.
proc widen_passthrough {} {
  set block [ord::get_db_block]
  if {[set rule [$block findNonDefaultRule passthrough]] eq "NULL"} {
    create_ndr -name passthrough -spacing {*2} -width {*2}
    set rule [$block findNonDefaultRule passthrough]
  }
  set nets [passthrough_nets]
  foreach net $nets {
    $net setNonDefaultRule $rule
  }
  puts "passthrough: [llength $nets] nets on the double-width rule"
}

# The lane bands that flow/passthrough.tcl records on the block: side, bottom, top, open and blocked M7 track x.
proc lane_bands {} {
  set property [odb::dbStringProperty_find [ord::get_db_block] dmap_lane_bands]
  return [expr {$property eq "NULL" ? {} : [$property getValue]}]
}

# Cover every lane band on M7 for the global route of the other nets, so that the bands' open tracks are left to
# the lanes. Remove the returned obstructions before the pass-through is routed.
proc reserve_lanes {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set half [expr {[$layer getWidth] / 2}]
  set reserved {}
  foreach band [lane_bands] {
    lassign $band side bottom top open blocked
    set edges [lsort -integer [concat $open $blocked]]
    lappend reserved [odb::dbObstruction_create $block $layer [expr {[lindex $edges 0] - $half}] $bottom \
      [expr {[lindex $edges end] + $half}] $top]
  }
  puts "passthrough: [llength $reserved] lane bands reserved on M7"
  return $reserved
}

# Route the pass-through nets again on M6 and M7 alone, ahead of detailed route. This OpenROAD has no layer range for one net, so every other net is held out as special for this route and keeps its guides. The layer adjustment on M6 and M7 stands in for the held nets' wires there.
# Inside the lane bands, which the other nets were kept out of, M7 keeps its open tracks whole, because the lanes
# fill them. Region adjustments last for the session, so this is the session's last global route.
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
  set_routing_layers -signal M6-M7
  global_route -congestion_iterations 100
  foreach net $held {
    $net clearSpecial
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  set upper 0
  set lower 0
  foreach net $nets {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] in {M6 M7}} {
        incr upper
      } else {
        incr lower
      }
    }
  }
  puts "passthrough: [llength $nets] nets routed again on M6 and M7, $upper guides there and $lower below for pin access"
}

# Add the typical corner, at which sign-off judges clock slew, to a stage that times a routed block.
proc use_typical_corner {} {
  set ::env(CORNERS) "slow typical fast"
  set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
}

# Extract the routed wires and time every corner on them.
proc extract_corners {spef} {
  if {![info exists ::process_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner X
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_corners $spef
}
proc read_corners {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_state {label} {
  puts "$label: worst slack and total negative slack over all corners"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators > $::reports/${label}_electrical.rpt
  puts "$label: [regexp -all {VIOLATED} [read [set channel [open $::reports/${label}_electrical.rpt]]][close $channel]] electrical violations"
}

# Collect the nets that the router's last markers name. An instance's signal nets are taken only for a marker that
# names no net: a marker between a macro's pin and a wire names both, and the macro's hundreds of nets would otherwise
# all be rerouted for one wire.
proc marker_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set markers 0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr markers
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    set named {}
    set insts {}
    # split on blanks, since a Tcl list would drop the escapes that the database keeps in bus names
    foreach source [regexp -all -inline {\S+} $sources] {
      regexp {^(?:[a-z]+:)?(.*)$} $source -> name
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend named $net
        continue
      }
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        lappend insts $inst
      }
    }
    if {[llength $named] == 0} {
      foreach inst $insts {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend named $net
          }
        }
      }
    }
    lappend nets {*}$named
  }
  close $channel
  puts "route_eco: $markers markers in $report"
  return [lsort -unique $nets]
}
