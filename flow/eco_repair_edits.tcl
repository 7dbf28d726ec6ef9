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

# 0b. det_ready. The detector's budgets leave 145.9 ps at SS from det_sop to det_ready (892.9 ps less 360 ps each
# way and 27 ps of uncertainty). Synthesis built the choice between the two registered outcomes as an inverter of
# det_sop, an AOI21 and an AND2 with the common gate term, 20 um from the port buffers (161.2 ps on the fourth
# layout's extraction). The edit keeps that cone for the block's own use of the handshake and drives the output
# buffer from a copy beside the port buffers: one AOI22 with det_sop and its complement, whose other inputs are
# formed from the registers ahead of it, so that det_sop meets at most an inverter and one gate. The cone is found by
# its structure and the edit stops if the structure differs; signoff's equivalence check judges the result.
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco ready: net [$net getName] has no driver"
}
proc eco_input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco ready: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}
proc eco_family {inst} {
  regsub {x[0-9p]+f?_ASAP7_75t_.*$} [[$inst getMaster] getName] {} family
  return $family
}
proc eco_new_cell {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco ready: cannot create $name ($master)"
  }
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
proc eco_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco ready: cannot create net $name"
  }
  return $net
}
set ready_port [$block findBTerm det_ready]
set sop_port [$block findBTerm det_sop]
set out_buffer [[eco_driver [$ready_port getNet]] getInst]
set sop_loads [[$sop_port getNet] getITerms]
if {[llength $sop_loads] != 1 || [eco_family [[lindex $sop_loads 0] getInst]] ne "BUF"} {
  error "eco ready: det_sop does not meet a single buffer"
}
set in_buffer [[lindex $sop_loads 0] getInst]
set sop [[$in_buffer findITerm Y] getNet]
set ready_net [eco_input_net $out_buffer A]
set gate [[eco_driver $ready_net] getInst]
if {[eco_family $out_buffer] ne "BUF" || [eco_family $gate] ne "AND2"} {
  error "eco ready: det_ready is not an AND2 behind its output buffer"
}
# one AND2 input comes from the AOI21 choice, the other is the common gate term
set choice ""
foreach pin {A B} other {B A} {
  set driver [[eco_driver [eco_input_net $gate $pin]] getInst]
  if {[eco_family $driver] eq "AOI21"} {
    set choice $driver
    set common [eco_input_net $gate $other]
  }
}
if {$choice eq ""} {
  error "eco ready: no AOI21 ahead of [$gate getName]"
}
# AOI21: Y = !((A1 & A2) | B), with one of A1 and A2 the complement of det_sop and B = det_sop & q
set not_sop_pin ""
foreach pin {A1 A2} other {A2 A1} {
  set driver [[eco_driver [eco_input_net $choice $pin]] getInst]
  if {[eco_family $driver] eq "INV" && [eco_input_net $driver A] eq $sop} {
    set not_sop_pin $pin
    set p_net [eco_input_net $choice $other]
  }
}
set and_sop [[eco_driver [eco_input_net $choice B]] getInst]
set q_net ""
if {[eco_family $and_sop] eq "AND2"} {
  foreach pin {A B} other {B A} {
    if {[eco_input_net $and_sop $pin] eq $sop} {
      set q_net [eco_input_net $and_sop $other]
    }
  }
}
if {$not_sop_pin eq "" || $q_net eq ""} {
  error "eco ready: [$choice getName] is not the choice (!det_sop & p) | (det_sop & q)"
}
# det_ready = common & (det_sop ? !q : !p) = AOI22(det_sop, q | !common, !det_sop, p | !common)
set here [$out_buffer getLocation]
set there [$gate getLocation]
set common_n [eco_new_net eco_ready_common_n]
set sop_n [eco_new_net eco_ready_sop_n]
set q_or [eco_new_net eco_ready_sop_off]
set p_or [eco_new_net eco_ready_other_off]
set choice_out [eco_new_net eco_ready_out]
set cell [eco_new_cell eco_ready_common_inv INVx1_ASAP7_75t_SL {*}$there]
[$cell findITerm A] connect $common
[$cell findITerm Y] connect $common_n
set cell [eco_new_cell eco_ready_sop_or OR2x2_ASAP7_75t_SL {*}$there]
[$cell findITerm A] connect $q_net
[$cell findITerm B] connect $common_n
[$cell findITerm Y] connect $q_or
set cell [eco_new_cell eco_ready_other_or OR2x2_ASAP7_75t_SL {*}$there]
[$cell findITerm A] connect $p_net
[$cell findITerm B] connect $common_n
[$cell findITerm Y] connect $p_or
set cell [eco_new_cell eco_ready_sop_inv INVx2_ASAP7_75t_SL {*}$here]
[$cell findITerm A] connect $sop
[$cell findITerm Y] connect $sop_n
set cell [eco_new_cell eco_ready_choice AOI22x1_ASAP7_75t_SL {*}$here]
[$cell findITerm A1] connect $sop
[$cell findITerm A2] connect $q_or
[$cell findITerm B1] connect $sop_n
[$cell findITerm B2] connect $p_or
[$cell findITerm Y] connect $choice_out
[$out_buffer findITerm A] disconnect
[$out_buffer findITerm A] connect $choice_out
lappend stale_nets [$sop getName] [$ready_net getName] [$common getName] [$q_net getName] [$p_net getName]
set estimated_alone 1
puts "eco ready: [$out_buffer getName] now driven by eco_ready_choice (AOI22) beside the port buffers; the cone of\
  [$gate getName], [$choice getName] and [$and_sop getName] keeps the block's own use"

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

# 5. Hold in both modes, by delay cells. The flat column reads 10.4 ps less hold at its detector and pilot inputs than
# the block alone (pil_phase[5] at FF: +7.5 ps in the block, -2.9 ps flat, since the stack counts its budgets from
# an earlier mean arrival), so the inputs that the column's neighbours drive get 6 ps more than the block's margin.
set input_hold_margin 6
unset_dont_use $::env(DMAP_HOLD_CELLS)
set outside_core [at_mean_arrival clk_core]
set outside_fab [at_mean_arrival clk_fab]
set early [expr {-$input_hold_margin}]
set neighbour_inputs [get_ports -filter "direction == input" {det_* pil_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$outside_core -min $early $neighbour_inputs
set_input_delay {*}$outside_fab -min $early [get_ports {scan_in[7]}]
puts "eco hold: [llength $neighbour_inputs] + 1 inputs timed $input_hold_margin ps early for hold"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5 -verbose
set_case_analysis 1 [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5 -verbose
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_dont_use $::env(DONT_USE_CELLS)
set_input_delay {*}$outside_core -min 0 $neighbour_inputs
set_input_delay {*}$outside_fab -min 0 [get_ports {scan_in[7]}]
report_state 5_4_eco_repaired
report_checks -path_delay max -group_path_count 5 -format end
