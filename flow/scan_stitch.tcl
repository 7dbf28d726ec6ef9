# Scan chain stitching

set block [ord::get_db_block]
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_fab}

# Follow a clock net back through buffers, inverters and clock gates to its port.
# Returns the port name, with a leading ! when the path inverts.
proc clock_source {net} {
  if {[dict exists $::clock_sources $net]} {
    return [dict get $::clock_sources $net]
  }
  set start $net
  set inverted 0
  set source ""
  while {$source eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [$bterm getName]
      }
    }
    if {$source ne ""} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set source "undriven [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINVDC)} $master -> kind]} {
      set inverted [expr {$inverted ^ [string match *INV* $kind]}]
      set net [[$inst findITerm A] getNet]
    } else {
      set source "[$inst getName] ($master)"
      break
    }
  }
  if {$inverted} {
    set source "!$source"
  }
  dict set ::clock_sources $start $source
  return $source
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# sort the scan flops by clock
set ::clock_sources [dict create]
set flops [dict create]
set unknown {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source ni $chain_clocks} {
    lappend unknown "[$inst getName] on $source"
    continue
  }
  dict lappend flops $source [list $inst {*}[center [$inst getBBox]]]
}
if {[llength $unknown]} {
  error "scan: [llength $unknown] scan flops have no chain clock, first [lrange $unknown 0 4]"
}

# Cut each clock's flops into bands of equal count along y, numbered from north to south like the scan pins.
set members [dict create]
foreach clock [lsort -unique $chain_clocks] {
  set chains [lsearch -all $chain_clocks $clock]
  set sorted [lsort -integer -decreasing -index 2 [dict get $flops $clock]]
  set total [llength $sorted]
  set first 0
  foreach chain $chains {
    set position [lsearch $chains $chain]
    set size [expr {$total / [llength $chains] + ($position < $total % [llength $chains])}]
    dict set members $chain [lrange $sorted $first [expr {$first + $size - 1}]]
    incr first $size
  }
}

# Snake through each band in strips about sqrt(3 W H / n) tall, which balances the wire along a strip against the zigzag across it.
# An even number of strips ends the chain on the west side, near its pins.
set orders [dict create]
foreach chain [lsort -integer [dict keys $members]] {
  set band [dict get $members $chain]
  set xs [lsort -integer [lmap flop $band {lindex $flop 1}]]
  set ys [lsort -integer [lmap flop $band {lindex $flop 2}]]
  set bottom [lindex $ys 0]
  set height [expr {max([lindex $ys end] - $bottom, 1)}]
  set width [expr {max([lindex $xs end] - [lindex $xs 0], 1)}]
  set strip_height [expr {sqrt(3.0 * $width * $height / [llength $band])}]
  set strips [expr {max(2, 2 * round($height / $strip_height / 2.0))}]

  set by_strip [dict create]
  foreach flop $band {
    set strip [expr {min($strips - 1, int(($strips * ([lindex $flop 2] - $bottom)) / $height))}]
    dict lappend by_strip $strip $flop
  }

  # start at the strip nearest the scan input
  set pin_y [lindex [center [[$block findBTerm scan_in\[$chain\]] getBBox]] 1]
  set strip_order [lsort -integer [dict keys $by_strip]]
  if {$pin_y > $bottom + $height / 2} {
    set strip_order [lreverse $strip_order]
  }
  set order {}
  set eastward 1
  foreach strip $strip_order {
    set row [lsort -integer -index 1 [dict get $by_strip $strip]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }

  # Move a synchronizer's first stage off the end of a chain, because its output may be metastable and scan_out would carry it out of the block.
  set keep [expr {[llength $order] - 1}]
  while {[regexp {(^|/)first_stage\$} [[lindex $order $keep 0] getName]]} {
    incr keep -1
  }
  set order [concat [lreplace $order $keep $keep] [list [lindex $order $keep]]]
  dict set orders $chain $order
}

# connect scan_in, each QN to the next SI, and the last QN to scan_out
set new_nets 0
set ties {}
dict for {chain order} $orders {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_${chain}_$new_nets]
      $output connect $net
      incr new_nets
    }
  }

  # The RTL ties scan_out low, so find where the constant enters, past any port buffers, and move that pin to the chain.
  set pin [$block findBTerm scan_out\[$chain\]]
  while {1} {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: scan_out\[$chain\] has no driver"
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[string match TIELO* $driver_master]} {
      lappend ties $driver_inst
      break
    }
    if {![string match BUF* $driver_master]} {
      error "scan: scan_out\[$chain\] is driven by [$driver_inst getName] ($driver_master), not by a tie"
    }
    set pin [$driver_inst findITerm A]
  }
  $pin disconnect
  $pin connect $net
}

# remove tie cells left without loads
set removed 0
foreach tie [lsort -unique $ties] {
  set net [[$tie findITerm L] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}

# Trace every chain from its scan_in through the netlist and check its clock, length and end.
set dbu [$block getDbUnitsPerMicron]
set stitched 0
set total_wire 0
set lines {}
foreach chain [lsort -integer [dict keys $orders]] {
  set clock [lindex $chain_clocks $chain]
  set port [$block findBTerm scan_in\[$chain\]]
  set net [$port getNet]
  set point [center [$port getBBox]]
  set wire 0
  set chain_flops {}
  while {1} {
    set scan_inputs {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend scan_inputs $iterm
      }
    }
    if {[llength $scan_inputs] == 0} {
      break
    }
    if {[llength $scan_inputs] > 1} {
      error "scan: net [$net getName] of chain $chain drives [llength $scan_inputs] scan inputs"
    }
    set inst [[lindex $scan_inputs 0] getInst]
    if {[dict exists $chain_flops $inst]} {
      error "scan: chain $chain loops at [$inst getName]"
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source ne $clock} {
      error "scan: [$inst getName] on $source is on chain $chain of $clock"
    }
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      error "scan: [$inst getName] has no scan enable"
    }
    dict set chain_flops $inst 1
    set next [center [$inst getBBox]]
    incr wire [expr {abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
    set point $next
    set net [[$inst findITerm QN] getNet]
  }

  # follow scan_out back through its port buffers to the last QN
  set port [$block findBTerm scan_out\[$chain\]]
  set end [$port getNet]
  while {$end ne $net} {
    set driver [$end getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "scan: chain $chain ends at [$net getName], which does not reach scan_out\[$chain\]"
    }
    set end [[[$driver getInst] findITerm A] getNet]
  }
  set next [center [$port getBBox]]
  incr wire [expr {abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]

  set chain_flops [dict keys $chain_flops]
  set length [llength $chain_flops]
  if {$length != [llength [dict get $orders $chain]]} {
    error "scan: chain $chain holds $length flops, stitched with [llength [dict get $orders $chain]]"
  }
  if {[regexp {(^|/)first_stage\$} [[lindex $chain_flops end] getName]]} {
    error "scan: chain $chain ends on the synchronizer stage [[lindex $chain_flops end] getName]"
  }
  incr stitched $length
  set total_wire [expr {$total_wire + $wire}]
  set polarity [expr {$length % 2 ? "inverting" : "non-inverting"}]
  set first [[lindex $chain_flops 0] getName]
  set last [[lindex $chain_flops end] getName]
  puts [format "scan: chain %d on %s, %d flops, %s, wire %.0f um, first %s, last %s" \
    $chain $clock $length $polarity [expr {double($wire) / $dbu}] $first $last]
  lappend lines [list $chain $clock $length $polarity $first $last]
}

# check that every scan flop is on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$stitched != $scan_flops} {
  error "scan: [expr {$scan_flops - $stitched}] of $scan_flops scan flops are on no chain"
}
puts [format "scan: %d flops on %d chains, %.0f um of chain wire, %d new nets, %d tie cells removed" \
  $stitched [dict size $orders] [expr {double($total_wire) / $dbu}] $new_nets $removed]

# write the chains for the shift simulation
set report [open $::reports/scan_chains.rpt w]
puts $report "# chain clock length polarity first last"
foreach line $lines {
  puts $report [join $line " "]
}
close $report

# Buffer each scan input at its port. buffer_ports ran at placement, when the scan inputs had no load, so a chain's
# first SI would otherwise hang on the port directly: sign-off wants a buffer after every input, and the hold delay
# that the shift path needs has no cell to go in. The fan-out trees' legalization places the new buffers.
estimate_parasitics -placement
set scan_port_buffers 0
foreach chain [lsort -integer [dict keys $orders]] {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name scan_in_${chain}_port_buffer -net_name scan_in_${chain}_buffered
    incr scan_port_buffers
  }
}
puts "scan: $scan_port_buffers scan inputs buffered at their ports"
