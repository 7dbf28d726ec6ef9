# dmap post-route hold at the column's inputs without new wires: threshold-voltage swaps to RVT
#
# The flat column reads less hold at the detector and pilot inputs than the block alone, since the stack counts its
# budgets from an earlier mean clock arrival (flow/input_hold.tcl): on the sixth layout the block held at least
# 15.9 ps from those inputs while the flat column missed by 0.15 ps at FF on det_i[6] (port, hold buffer, LVT input
# buffer, register). Delay cells there need new wires, and their route in the whole block did not end
# (runs/seam_round.rst). The kit's RVT cells share footprint and pins with the LVT and SLVT ones and are slower, so
# this stage times the inputs DMAP_INPUT_HOLD_MARGIN ps early, with no margin of the block's own, and moves to RVT
# the combinational cells on each hold path from them that holds less than that, in rounds, leaving alone
#   - the clock network, registers, clock gates and the pass-through,
#   - any cell with less than DMAP_INPUT_VT_SETUP_GUARD ps of setup slack at any of its pins at any corner, since a
#     slower cell takes setup slack from every path through it.
# The routed block is timed on an extraction of this same database made in a session of its own (DMAP_ECO_SPEF),
# read again after each round, since a swap drops the parasitics of the nets at the cell. The stage stops if setup
# ends worse than it began and negative, and writes its swaps to the reports.

source $::env(DMAP_ROOT)/flow/load.tcl
set input $::env(DMAP_VT_INPUT)
set output $::env(DMAP_VT_OUTPUT)
set margin $::env(DMAP_INPUT_HOLD_MARGIN)
set setup_guard $::env(DMAP_INPUT_VT_SETUP_GUARD)
load_stage $results/$input.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints func
set_dont_use $::env(DONT_USE_CELLS)
if {![info exists ::env(DMAP_ECO_SPEF)] || ![file readable $::env(DMAP_ECO_SPEF)]} {
  error "eco input vt: DMAP_ECO_SPEF must name an extraction of $input made in another session"
}
set spef $::env(DMAP_ECO_SPEF)
read_corners $spef
report_state ${output}_before
set setup_before [sta::worst_slack -max]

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

# The RVT twin of a combinational kit cell that is LVT or SLVT, or "" with the reason in ::twin_reason.
proc rvt_twin {sta_inst} {
  global clock_insts through_insts
  set inst [sta::sta_to_db_inst $sta_inst]
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $clock_insts [$inst getName]] || [dict exists $through_insts [$inst getName]]} {
    set ::twin_reason "clock network or pass-through"
    return ""
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG)} $name] || [string match fakeram* $name]} {
    set ::twin_reason "register, clock gate or macro"
    return ""
  }
  if {![regsub {_ASAP7_75t_(L|SL)$} $name {_ASAP7_75t_R} twin_name]} {
    set ::twin_reason "RVT already"
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $twin_name]} {
      set ::twin_reason "RVT twin not used by the flow"
      return ""
    }
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL" || [get_lib_cells -quiet */$twin_name] eq ""
      || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    set ::twin_reason "no RVT twin of the same footprint"
    return ""
  }
  return $twin_name
}

# Worst setup slack at any pin of an instance, over the loaded corners.
proc setup_slack {sta_inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $sta_inst] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set outside_core [at_mean_arrival clk_core]
set inputs [get_ports -filter "direction == input" {det_* pil_*}]
proc inputs_early {delay} {
  set_input_delay {*}$::outside_core -min $delay $::inputs
}
proc input_hold_paths {} {
  return [find_timing_paths -from $::inputs -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
}
proc worst_input_hold {label} {
  set path [lindex [find_timing_paths -from $::inputs -path_delay min -group_path_count 1] 0]
  if {$path eq ""} {
    error "eco input vt: no hold path from the detector and pilot inputs"
  }
  puts [format "eco input vt: %s, worst hold from the detector and pilot inputs %.1f ps at %s" $label \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  return [get_property $path slack]
}

worst_input_hold "budgets as given"
inputs_early [expr {-$margin}]
puts "eco input vt: [llength $inputs] inputs timed $margin ps early"
set early_before [worst_input_hold "inputs early"]

set swaps {}
for {set round 1} {$round <= 5} {incr round} {
  set paths [input_hold_paths]
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      dict set cells [get_full_name $cell] $cell
    }
  }
  set found [llength $paths]
  set paths {}
  # Read every candidate's setup slack before this round's first swap, since a swap leaves the timing stale.
  set moves {}
  dict for {name cell} $cells {
    set twin [rvt_twin $cell]
    if {$twin eq ""} {
      continue
    }
    set slack [setup_slack $cell]
    if {$slack < $setup_guard} {
      puts [format "eco input vt: %s kept, setup slack %.1f ps under the guard" $name $slack]
      continue
    }
    lappend moves [list $name $cell [get_property $cell ref_name] $twin]
  }
  foreach move $moves {
    lassign $move name cell old twin
    if {![replace_cell $cell $twin]} {
      error "eco input vt: $name could not take $twin"
    }
    lappend swaps [list $name $old $twin "input hold round $round"]
  }
  if {[llength $moves]} {
    read_corners $spef
  }
  puts "eco input vt: round $round, $found hold paths under $margin ps early, [dict size $cells] cells on them,\
    [llength $moves] to RVT"
  if {![llength $moves]} {
    break
  }
}
set early_after [worst_input_hold "inputs early, after the swaps"]
inputs_early 0
worst_input_hold "budgets as given, after the swaps"

set channel [open $reports/${output}_swaps.txt w]
puts $channel "# instance old_cell new_cell reason"
foreach swap $swaps {
  puts $channel [join $swap "\t"]
}
close $channel
puts "eco input vt: [llength $swaps] instances moved to RVT, list in $reports/${output}_swaps.txt"

report_state ${output}_after
set setup_after [sta::worst_slack -max]
puts [format "eco input vt: worst setup %.1f ps before, %.1f ps after; inputs %.0f ps early hold %.1f ps before,\
  %.1f ps after" $setup_before $setup_after $margin $early_before $early_after]
if {$setup_after < $setup_before && $setup_after < 0} {
  error "eco input vt: setup fell from $setup_before to $setup_after ps"
}
write_db $results/$output.odb
