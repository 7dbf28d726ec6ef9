# Clock tree insertion and skew of dmap

source $::env(DMAP_ROOT)/flow/load.tcl

set insertion_limit 350.0
set skew_limit 80.0
set database $::env(CHECK_DB)
set corner $::env(CHECK_CORNER)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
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

# Give the early and late arrival at a pin of a clock's edge, less the edge time.
proc clock_arrival {pin clock edge} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} {
          continue
        }
        if {$name ne [get_name $clock] || $mark ne $edge} {
          continue
        }
        set edge_time [expr {$mark eq "^" ? 0.0 : [$clock period] / 2}]
        set arrival [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
        dict set found $side [expr {[dict exists $found $side] ? [tcl::mathfunc::$side [dict get $found $side] $arrival] : $arrival}]
      }
      $paths finish
    }
  }
  return $found
}

# Collect the early, late and mean insertion of every sink of a clock from its port, macros included.
proc clock_sinks {clock_name} {
  set clock [lindex [get_clocks $clock_name] 0]
  set port_pin [sta::get_port_pin_error port [lindex [get_ports $clock_name] 0]]
  set sinks {}
  set missing {}
  foreach {pins edge} [list [all_registers -rise_clock $clock_name -clock_pins] ^ [all_registers -fall_clock $clock_name -clock_pins] v] {
    set source [clock_arrival $port_pin $clock $edge]
    foreach pin $pins {
      set arrival [clock_arrival $pin $clock $edge]
      if {[dict size $arrival] != 2 || [dict size $source] != 2} {
        lappend missing [get_full_name $pin]
        continue
      }
      set early [expr {[dict get $arrival min] - [dict get $source min]}]
      set late [expr {[dict get $arrival max] - [dict get $source max]}]
      dict set sinks [get_full_name $pin] [list $early $late [expr {($early + $late) / 2}] [[[$pin instance] cell] name]]
    }
  }
  return [list $sinks $missing]
}

# Give the least and greatest of one column of the sinks.
proc column_range {sinks index} {
  set values [lmap row [dict values $sinks] {lindex $row $index}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# load one corner alone, because with several loaded the clock latencies mix
if {$corner ni {slow fast}} {
  error "clock_tree: CHECK_CORNER is $corner, not slow or fast"
}
foreach file [list $database {*}$spef] {
  if {![file readable $file]} {
    error "clock_tree: cannot read $file"
  }
}
set ::env(CORNERS) $corner
load_stage $database
puts "clock_tree: $database at the $corner corner"

# read or estimate the parasitics
if {$spef ne ""} {
  read_spef $spef
  puts "clock_tree: parasitics from $spef"

  # Stop on a driver that the SPEF leaves out, because the timer would take its net as an ideal wire.
  source $::env(DMAP_ROOT)/scripts/annotation.tcl
  lassign [spef_gaps clock_tree] bare partial
  if {$bare || $partial} {
    error "clock_tree: $spef leaves $bare drivers unannotated and $partial partly annotated"
  }
} else {
  estimate_parasitics -placement
  puts "clock_tree: no SPEF given, so parasitics are estimated from the placement"
}

# propagate the clocks of the functional mode
read_constraints func
set_propagated_clock [all_clocks]

# Update the timing before the arrivals are read, because the path iterators do not.
report_worst_slack -max -digits 1

# measure clk_core over its registers and macros
lassign [clock_sinks clk_core] sinks missing
set problems [lmap pin $missing {format "%s has no clk_core arrival" $pin}]
if {![dict size $sinks]} {
  error "clock_tree: clk_core reaches no sink"
}
lassign [column_range $sinks 0] early_least early_greatest
lassign [column_range $sinks 1] late_least late_greatest
lassign [column_range $sinks 2] mean_least mean_greatest
set macros [dict filter $sinks script {pin row} {string equal [lindex $row 3] fakeram7_256x256}]
puts [format "clock_tree: clk_core %d sinks, %d of them macros, insertion from the port pin" [dict size $sinks] [dict size $macros]]
puts [format "clock_tree: clk_core insertion early %.1f to %.1f ps, late %.1f to %.1f ps, mean %.1f to %.1f ps" \
  $early_least $early_greatest $late_least $late_greatest $mean_least $mean_greatest]

# list the macro clock pins against the whole tree
puts [format "%-60s %9s %9s %9s" "macro clock pin" early_ps late_ps mean_ps]
dict for {pin row} $macros {
  puts [format "%-60s %9.1f %9.1f %9.1f" $pin {*}[lrange $row 0 2]]
}
set registers [dict filter $sinks script {pin row} {expr {[lindex $row 3] ne "fakeram7_256x256"}}]
if {[dict size $macros] && [dict size $registers]} {
  set register_mean [expr {[tcl::mathop::+ {*}[lmap row [dict values $registers] {lindex $row 2}]] / [dict size $registers]}]
  lassign [column_range $macros 2] macro_least macro_greatest
  puts [format "clock_tree: macros %+.1f to %+.1f ps from the registers' mean insertion of %.1f ps" \
    [expr {$macro_least - $register_mean}] [expr {$macro_greatest - $register_mean}] $register_mean]
}
if {[dict size $macros] != 8} {
  lappend problems "clk_core reaches [dict size $macros] fakeram7_256x256 clock pins, not 8"
}
verdict clk_core_sinks_$corner $problems "([dict size $sinks] sinks with a propagated arrival, the eight macros among them)"

# hold the late insertion and the spread of mean insertion to their limits
set problems {}
if {$late_greatest > $insertion_limit} {
  set worst [lindex [lsort -real -decreasing -stride 2 -index {1 1} $sinks] 0]
  lappend problems [format "late insertion %.1f ps at %s" $late_greatest $worst]
}
verdict clk_core_insertion_$corner $problems [format "(late %.1f ps, limit %.0f ps)" $late_greatest $insertion_limit]
set skew [expr {$mean_greatest - $mean_least}]
set problems {}
if {$skew > $skew_limit} {
  set ranked [lsort -real -stride 2 -index {1 2} $sinks]
  lappend problems [format "skew %.1f ps between %s (%.1f ps) and %s (%.1f ps)" $skew \
    [lindex $ranked 0] $mean_least [lindex $ranked end-1] $mean_greatest]
}
verdict clk_core_skew_$corner $problems [format "(%.1f ps, limit %.0f ps)" $skew $skew_limit]

# report clk_fab for information
lassign [clock_sinks clk_fab] fab_sinks fab_missing
if {[dict size $fab_sinks]} {
  lassign [column_range $fab_sinks 2] fab_least fab_greatest
  puts [format "clock_tree: clk_fab %d sinks, mean insertion %.1f to %.1f ps, skew %.1f ps (no limit)" \
    [dict size $fab_sinks] $fab_least $fab_greatest [expr {$fab_greatest - $fab_least}]]
} else {
  puts "clock_tree: clk_fab reaches no sink"
}

puts "check_clock_tree: [expr {$failed ? "FAIL" : "PASS"}] at the $corner corner"
if {$failed} {
  exit 1
}
