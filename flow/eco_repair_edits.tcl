# dmap post-route repair edits

# Repair on the extraction, with placement estimates for the nets that the resizer changes: it re-estimates only those.
# Global-route estimates alone read setup 73 ps better and hold 21 ps better than the extraction here; with the
# extraction alone every changed net loses its parasitics (EST-0027); and with the global router in incremental mode
# during repair_timing, its update of the changed routes crashed (signal 11 in updateDirtyRoutes).
estimate_parasitics -placement

# 0. Port buffers. Every input port meets a buffer first. buffer_ports runs before the scan chains are stitched, when
# the scan inputs have no load yet, so a scan input that meets its first flop's SI directly gets its buffer here.
set port_buffers 0
set stale_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name [$bterm getName]
    lappend stale_nets [$net getName]
    regsub -all {[\[\]]} $name _ base
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name ${base}port_buffer -net_name ${base}buffered
    puts "eco port: buffer inserted after $name"
    incr port_buffers
  }
}
puts "eco port: $port_buffers input ports buffered"

# 0b. det_ready, beside the port buffers (flow/ready_choice.tcl); the global-route stage builds it first, and the
# repair then finds it in place.
source $::env(DMAP_ROOT)/flow/ready_choice.tcl
set ready_nets [rebuild_ready_choice eco_ready]
lappend stale_nets {*}$ready_nets
set estimated_alone [expr {[llength $ready_nets] > 0}]

# Estimate every net from placement first, then read the extraction over it: nets that the edits add keep
# their estimates.
estimate_parasitics -placement

# DMAP_ECO_SPEF names an extraction of this same routed database, to skip the first extraction on a rerun.
if {[info exists ::env(DMAP_ECO_SPEF)]} {
  set extraction $::env(DMAP_ECO_SPEF)
  read_corners $extraction
} else {
  set extraction $results/5_4_eco_before.spef
  extract_corners $extraction
}
report_state 5_4_eco_before
set_dont_use $::env(DONT_USE_CELLS)

# 1. Outputs behind a fan-out tree (flow/tree_taps.tcl), for every output that misses.
source $::env(DMAP_ROOT)/flow/tree_taps.tcl
set tap_nets [lift_tree_taps 0 "eco tap"]
lappend stale_nets {*}$tap_nets
set estimated_alone [expr {$estimated_alone || [llength $tap_nets] > 0}]

# Read the extraction again without the nets that these edits changed, which keep their placement estimates: the
# resizer stops on a net estimated alone after the extraction (EST-0104).
if {[llength $stale_nets] || $estimated_alone} {
  set names [open $results/5_4_eco_stale_nets.txt w]
  puts $names [join [lsort -unique $stale_nets] \n]
  close $names
  exec python3 $::env(DMAP_ROOT)/flow/spef_without.py $extraction $results/5_4_eco_kept.spef $results/5_4_eco_stale_nets.txt >@ stdout
  estimate_parasitics -placement
  read_corners $results/5_4_eco_kept.spef
  report_state 5_4_eco_edited
}

# 2. Slew and capacitance. The scan controls are held by case analysis in both modes, which takes their nets out of
# repair; without it the scan-enable tree is repaired too (its leaves spread over up to 410 um, with slews of 1.6 ns).
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# 3. Clock nets: sign-off limits the clock slew at the typical corner to 60 ps, and repair_design leaves clock nets
# alone. The pin property gives the worst corner (slow), which reads about 15% above typical, so the driver of every
# clock pin over 55 ps at the slow corner takes the next size of its family, for up to three rounds. The tone buffer's
# bank gates (ICGx1 from the RTL) drive their macros' clock pins directly and need several sizes.
set families {
  BUF {x4 x8 x12 x16f x24}
  ICG {x1 x2 x3 x4 x5}
}
for {set round 1} {$round <= 3} {incr round} {
  set drivers [dict create]
  foreach clock_pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set slew [get_property $clock_pin slew_max]
    if {$slew eq "" || $slew <= 55.0} {
      continue
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] 0]
    if {$driver ne "" && ![dict exists $drivers [get_full_name $driver]]} {
      dict set drivers [get_full_name $driver] [list $driver $slew [get_full_name $clock_pin]]
    }
  }
  set upsized 0
  dict for {name entry} $drivers {
    lassign $entry driver slew clock_pin
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {![regexp {^(BUF|ICG)(x[0-9]+f?)_(ASAP7_75t_.*)$} $master -> family size flavour]} {
      continue
    }
    set sizes [dict get $families $family]
    set index [lsearch $sizes $size]
    if {$index < 0 || $index == [llength $sizes] - 1} {
      continue
    }
    set larger $family[lindex $sizes [expr {$index + 1}]]_$flavour
    replace_cell $inst $larger
    puts "eco clock: round $round [get_full_name $inst] $master -> $larger ($slew ps at $clock_pin)"
    incr upsized
  }
  puts "eco clock: round $round, [dict size $drivers] clock nets over 55 ps, $upsized drivers upsized"
  if {$upsized == 0} {
    break
  }
}

# 4. Setup at the slow corner, functional mode
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -max_iterations $::env(DMAP_ECO_ITERATIONS) -verbose

# 5. Hold in both modes, by delay cells, with the column's inputs 6 ps early (flow/input_hold.tcl)
source $::env(DMAP_ROOT)/flow/input_hold.tcl
repair_hold_inputs_early "eco hold" 6 5 1
report_state 5_4_eco_repaired
report_checks -path_delay max -group_path_count 5 -format end
