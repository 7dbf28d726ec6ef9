# dmap hand-off views

source $::env(DMAP_ROOT)/flow/load.tcl

set database $::env(DMAP_VIEW_SOURCE)
set views $::env(DMAP_VIEWS)
set view $::env(DMAP_VIEW)
file mkdir $views
set spef $views/dmap.spef

# Each session loads a single corner. With several loaded, every view gets the slow corner's clock to output.
set libraries [dict create \
  slow $::env(SLOW_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  fast $::env(FAST_LIB_FILES)]
set suffixes {slow ss typical tt fast ff}
set corner [expr {$view eq "abstract" ? "typical" : [string match sdc_* $view] ? "slow" : $view}]
if {![dict exists $libraries $corner] || $view ni {abstract sdc_func sdc_shift slow typical fast}} {
  error "views: DMAP_VIEW is $view, expected abstract, sdc_func, sdc_shift, slow, typical or fast"
}

# read the routed block at one corner
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
define_corners $corner
foreach lib [dict get $libraries $corner] {
  read_liberty -corner $corner $lib
}
read_db $database
set block [ord::get_db_block]
puts "views: $database at the $corner corner"

if {$view eq "abstract"} {
  # Hold every signal pin to the die edge below M8, and the supplies to M9 straps that span the die, so that blocks abut pin to pin.
  set die [$block getDieArea]
  set signal_pins 0
  set straps [dict create VDD 0 VSS 0]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
          if {$layer ne "M9"} {
            error "views: supply pin [$bterm getName] is on $layer"
          }
          if {[$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
            dict incr straps [$bterm getName]
          }
          continue
        }
        if {$layer in {M8 M9}} {
          error "views: signal pin [$bterm getName] is on $layer"
        }
        if {[$box xMin] != [$die xMin] && [$box xMax] != [$die xMax] && [$box yMin] != [$die yMin] && [$box yMax] != [$die yMax]} {
          error "views: signal pin [$bterm getName] does not reach the die edge"
        }
        incr signal_pins
      }
    }
  }
  dict for {net count} $straps {
    if {$count == 0} {
      error "views: no $net strap spans the die on M9"
    }
  }
  puts "views: $signal_pins signal pins on the die edge, [dict get $straps VDD] VDD and [dict get $straps VSS] VSS straps across the die"

  # write the abstract, then clear its signal pins
  set bloat_factor 10
  set raw_abstract $views/dmap_raw.lef
  write_abstract_lef -bloat_factor $bloat_factor $raw_abstract
  set abstract $views/dmap.lef
  source $::env(DMAP_ROOT)/flow/abstract.tcl

  # check the abstract in a session of its own, as a router would read it
  set ::env(CHECK_ABSTRACT) $abstract
  set failed [catch {exec openroad -no_init -no_splash -exit $::env(DMAP_ROOT)/scripts/check_abstract.tcl 2>@1} output]
  puts [join [lsearch -all -inline -regexp [split $output \n] {^(PASS|FAIL|abstract:|Error)}] \n]
  if {$failed} {
    file rename -force $abstract $views/dmap_rejected.lef
    error "views: $abstract fails scripts/check_abstract.tcl, kept as dmap_rejected.lef"
  }
  puts "views: wrote $abstract"

  # Extract a detailed route. A database that has only a global route is estimated from its guides instead.
  file delete -force $spef
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    puts "views: parasitics extracted with [file tail $::env(RCX_RULES)] into $spef"
  } else {
    set_parasitic_layers
    estimate_parasitics -global_routing -spef_file $spef
    puts "views: no detailed route in $database, so $spef is estimated from the global route"
  }
  if {![file exists $spef]} {
    error "views: no parasitics were written to $spef"
  }
  exit
}

# Write one mode's constraints in a session of its own at the slow corner, because at_mean_arrival picks its register
# at the corners loaded, as sign-off does in each corner's session. write_sdc keeps that register as the reference pin
# of every port delay. Without clock_tree_built the helper sees ideal clocks and gives no reference pin at all.
if {[string match sdc_* $view]} {
  set mode [string range $view 4 end]
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints $mode
  set_propagated_clock [all_clocks]
  set sdc $views/dmap_$mode.sdc
  write_sdc -no_timestamp -digits 6 $sdc
  puts "views: wrote $sdc"
  exit
}

# read the parasitics and the constraints
read_spef $spef
read_constraints views
set_propagated_clock [all_clocks]

# write the timing model
set suffix [dict get $suffixes $corner]
set library $views/dmap_$suffix.lib
set late_library $views/dmap_${suffix}_late.lib
write_timing_model -library_name dmap_$suffix -cell_name dmap $late_library

# The model gives each delay arc one table, from the latest path, which leaves hold at the stack optimistic, and it
# sweeps the output load in one session, where a set_load after the first delay calculation does not reach the
# extracted port nets (on the third layout ahbs_hrdata[9] to ahbn_hrdata[9] read 158.0 ps at 0, 5 and 10 fF,
# against 170.7 ps at 5 fF once the port nets were read again). The pass-through's last nets carry resistance (that
# one ran 120 um on M5), so its tables came out up to 11 ps fast. Time both sides of each arc here, as the model was
# timed (no derate, no port delay), at each outside load, reading the output nets' parasitics again after each load.
unset_timing_derate
set clock_ports [dict create]
foreach clock [all_clocks] {
  dict set clock_ports [get_full_name [get_property $clock sources]] [get_name $clock]
}
set inputs {}
foreach port [all_inputs] {
  if {![dict exists $clock_ports [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
foreach clock [all_clocks] {
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}
set output_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    lappend output_nets [[$bterm getNet] getName]
  }
}
set names_file $views/dmap_${corner}_output_nets.txt
set port_spef $views/dmap_${corner}_output_nets.spef
set stream [open $names_file w]
puts $stream [join [lsort -unique $output_nets] \n]
close $stream
puts [exec python3 $::env(DMAP_ROOT)/flow/spef_without.py --only $spef $port_spef $names_file]

proc record_arrivals {path_ends related edge side load} {
  global arrivals
  foreach path_end $path_ends {
    set output [get_full_name [get_property $path_end endpoint]]
    set arrival [get_property [lindex [get_property $path_end points] end] arrival]
    dict set arrivals [list $related $output $edge $load] $side $arrival
  }
}

set through_inputs [lmap pin [get_fanin -to $outputs -startpoints_only -flat] {get_full_name $pin}]
set arrivals [dict create]
set loads {0 2.88 5.76 11.52 23.04 46.08 92.16 184.32 368.64}
foreach load $loads {
  set_load $load $outputs
  read_spef $port_spef

  # clock to output
  dict for {port clock} $clock_ports {
    set_output_delay 0 -clock $clock $outputs
    foreach edge {rise fall} {
      foreach {delay side} {max late min early} {
        record_arrivals [find_timing_paths -from [get_clocks $clock] -${edge}_to $outputs -path_delay $delay \
                           -group_path_count 100000 -endpoint_path_count 1] $port $edge $side $load
      }
    }
    unset_output_delay -clock $clock $outputs
  }

  # input to output, from the inputs that reach an output without a register
  foreach input $inputs {
    if {[get_full_name $input] ni $through_inputs} {
      continue
    }
    foreach edge {rise fall} {
      foreach {delay side} {max late min early} {
        record_arrivals [find_timing_paths -from $input -${edge}_to $outputs -unconstrained -path_delay $delay \
                           -group_path_count 1000 -endpoint_path_count 1] [get_full_name $input] $edge $side $load
      }
    }
  }
  puts "views: arcs timed at $load fF outside load"
}

# write both sides of every arc at every load
set arrivals_file $views/dmap_${suffix}_arrivals.txt
set stream [open $arrivals_file w]
dict for {key sides} $arrivals {
  if {[dict size $sides] != 2} {
    error "views: [join $key] has a path on the [dict keys $sides] side alone"
  }
  puts $stream "[join $key] [dict get $sides late] [dict get $sides early]"
}
close $stream
file delete $names_file $port_spef
puts "views: both sides of [expr {[dict size $arrivals] / [llength $loads]}] delay arcs at [llength $loads] loads written to $arrivals_file"

# write the measured late and early tables into the model
puts [exec python3 $::env(DMAP_ROOT)/flow/early_arcs.py $late_library $arrivals_file $library 2>@1]
file delete $late_library
puts "views: wrote $library"
