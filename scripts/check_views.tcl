# Timing views of dmap against the block

source $::env(DMAP_ROOT)/flow/load.tcl

set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set work $::env(CHECK_WORK)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set view [expr {[info exists ::env(CHECK_VIEW)] ? $::env(CHECK_VIEW) : "$::env(CHECK_VIEWS)/dmap_$suffix.lib"}]
set periods {clk_core 892.857 clk_fab 2500.0}
set load 5.0
file mkdir $work

# Each arc is held to the larger of 3% and 10 ps.
set tolerance_pct 3.0
set tolerance_ps 10.0

proc need {file} {
  if {![file readable $file]} {
    error "views: cannot read $file"
  }
}

# slack of the worst path, empty when there is none
proc worst_slack {args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 1000 -endpoint_path_count 1] {
    if {[$path_end is_path_delay]} {
      return bounded
    }
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Time every interface arc as the timing model states it: inputs against the capturing clock, clocked outputs and
# combinational paths from zero at the pins, with no derate, no uncertainty and the constraints' 5 fF load.
proc measure_arcs {inputs outputs} {
  global periods load
  set found [dict create]
  set_load $load $outputs

  # setup and hold at each input, one capturing clock at a time
  foreach clock [dict keys $periods] {
    set period [dict get $periods $clock]
    set_input_delay 0 -clock $clock $inputs
    foreach input $inputs {
      set name [get_full_name $input]
      foreach edge {rise fall} {
        set setup [worst_slack -${edge}_from $input -to [get_clocks $clock] -path_delay max]
        set hold [worst_slack -${edge}_from $input -to [get_clocks $clock] -path_delay min]
        if {$setup eq "bounded" || $hold eq "bounded"} {
          dict set found [list bounded $name $clock $edge] 0
          continue
        }
        if {$setup ne ""} {
          dict set found [list setup $name $clock $edge] [expr {$period - $setup}]
        }
        if {$hold ne ""} {
          dict set found [list hold $name $clock $edge] [expr {-$hold}]
        }
      }
    }
    unset_input_delay -clock $clock $inputs
    puts "views: inputs timed against $clock, [dict size $found] checks so far"
  }

  # clock to output, latest and earliest
  foreach clock [dict keys $periods] {
    set period [dict get $periods $clock]
    set_output_delay 0 -clock $clock $outputs
    foreach edge {rise fall} {
      foreach {delay sense} {max late min early} {
        foreach path_end [find_timing_paths -from [get_clocks $clock] -${edge}_to $outputs -path_delay $delay \
                            -group_path_count 100000 -endpoint_path_count 1] {
          set name [get_full_name [get_property $path_end endpoint]]
          set slack [get_property $path_end slack]
          set arrival [expr {$delay eq "max" ? $period - $slack : $slack}]
          dict set found [list output_$sense $name $clock $edge] $arrival
        }
      }
    }
    unset_output_delay -clock $clock $outputs
  }
  puts "views: [dict size $found] arcs timed with the clocked outputs"

  # combinational paths from an input to an output
  foreach input $inputs {
    set name [get_full_name $input]
    foreach edge {rise fall} {
      foreach {delay sense} {max late min early} {
        foreach path_end [find_timing_paths -from $input -${edge}_to $outputs -unconstrained -path_delay $delay \
                            -group_path_count 1000 -endpoint_path_count 1] {
          set output [get_full_name [get_property $path_end endpoint]]
          set arrival [get_property [lindex [get_property $path_end points] end] arrival]
          dict set found [list through_$sense "$name>$output" - $edge] $arrival
        }
      }
    }
  }
  puts "views: [dict size $found] arcs timed in all"
  return $found
}

# non-clock inputs and all outputs, by the same names on both sides
proc interface {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk_core clk_fab}} {
      lappend inputs $port
    }
  }
  return [list $inputs [all_outputs]]
}

set results $work/arcs_$suffix.txt

if {$side eq "block"} {
  # read the block at one corner with the parasitics that the views were written from
  set database $::env(CHECK_DB)
  set spef $::env(CHECK_SPEF)
  need $database
  need $spef
  set libraries [dict create \
    slow $::env(SLOW_LIB_FILES) \
    typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    fast $::env(FAST_LIB_FILES)]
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
  read_spef $spef
  puts "views: block $database with $spef at the $corner corner"

  # take the views' constraints, then clear what the timing model leaves to its user
  read_constraints views
  set_propagated_clock [all_clocks]
  unset_timing_derate
  foreach clock [dict keys $periods] {
    set_clock_uncertainty -setup 0 [get_clocks $clock]
    set_clock_uncertainty -hold 0 [get_clocks $clock]
  }
  lassign [interface] inputs outputs
  foreach clock [dict keys $periods] {
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
  }

  # write a top with one instance of the block for the other side
  set buses [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      set width [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $index + 1) : $index + 1}]
      dict set buses $base [list $direction $width]
    } else {
      dict set buses $name [list $direction 0]
    }
  }
  set stream [open $work/dmap_view.v w]
  puts $stream "module dmap_view ("
  set declarations {}
  dict for {name shape} $buses {
    lassign $shape direction width
    lappend declarations [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $name" : "  $direction $name"}]
  }
  puts $stream [join $declarations ",\n"]
  puts $stream ");"
  puts $stream "  dmap u_dmap ("
  puts $stream [join [lmap name [dict keys $buses] {string cat "    .$name ($name)"}] ",\n"]
  puts $stream "  );"
  puts $stream "endmodule"
  close $stream

  set arcs [measure_arcs $inputs $outputs]
  set stream [open $results w]
  dict for {key value} $arcs {
    puts $stream "$key $value"
  }
  close $stream
  puts "views: [dict size $arcs] arcs of the block written to $results"
  exit
}

# read the view alone inside a top of its own
set abstract $::env(CHECK_VIEWS)/dmap.lef
foreach file [list $view $results $work/dmap_view.v $abstract] {
  need $file
}
read_lef $::env(TECH_LEF)
read_lef $abstract
read_liberty $view
read_verilog $work/dmap_view.v
link_design dmap_view
foreach clock [dict keys $periods] {
  create_clock -name $clock -period [dict get $periods $clock] [get_ports $clock]
}
# Propagate the clocks, as the stack does. With ideal clocks the timer takes the model's clock insertion off every check and output.
set_propagated_clock [all_clocks]
puts "views: $view at the $corner corner"
lassign [interface] inputs outputs
set arcs [measure_arcs $inputs $outputs]

# compare arc by arc
set block_arcs [dict create]
set stream [open $results]
while {[gets $stream line] >= 0} {
  dict set block_arcs [lrange $line 0 3] [lindex $line 4]
}
close $stream

# Paths from a port that the block bounds with set_max_delay keep that bound in the stack's constraints, so they are not compared.
set bounded {}
dict for {key value} $block_arcs {
  if {[lindex $key 0] eq "bounded"} {
    lappend bounded [lindex $key 1]
  }
}

# Hold the late side (setup, latest clock to output and through paths) and the early side (hold, earliest) apart.
set report [open $work/compare_$suffix.txt w]
puts $report [format "%-8s %-14s %-40s %-9s %-5s %10s %10s %8s %8s" verdict kind arc clock edge block view diff allowed]
set failures [dict create late {} early {}]
set compared [dict create late 0 early 0]
set worst [dict create late {0.0 -} early {0.0 -}]
foreach key [lsort -unique [concat [dict keys $block_arcs] [dict keys $arcs]]] {
  lassign $key kind name clock edge
  set side [expr {[string match *_early $kind] || $kind eq "hold" ? "early" : "late"}]
  if {[lindex [split $name >] 0] in $bounded} {
    puts $report [format "%-8s %-14s %-40s %-9s %-5s  bounded by set_max_delay" skipped $kind $name $clock $edge]
    continue
  }
  if {![dict exists $block_arcs $key] || ![dict exists $arcs $key]} {
    set where [expr {[dict exists $arcs $key] ? "the view" : "the block"}]
    dict lappend failures $side "$key only in $where"
    puts $report [format "%-8s %-14s %-40s %-9s %-5s  only in %s" FAIL $kind $name $clock $edge $where]
    continue
  }
  set expected [dict get $block_arcs $key]
  set actual [dict get $arcs $key]
  set diff [expr {$actual - $expected}]
  set allowed [expr {max($tolerance_ps, $tolerance_pct / 100.0 * abs($expected))}]
  set verdict [expr {abs($diff) <= $allowed ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    dict lappend failures $side [format "%s %+.1f ps" $key $diff]
  }
  if {abs($diff) > abs([lindex [dict get $worst $side] 0])} {
    dict set worst $side [list $diff $key]
  }
  dict incr compared $side
  puts $report [format "%-8s %-14s %-40s %-9s %-5s %10.1f %10.1f %+8.1f %8.1f" $verdict $kind $name $clock $edge $expected $actual $diff $allowed]
}
close $report

# one verdict for each side
set failed 0
foreach side {late early} {
  lassign [dict get $worst $side] diff key
  set count [llength [dict get $failures $side]]
  if {$count} {
    incr failed
    puts [format "FAIL views %s %s: %d of %d arcs outside 3%% or 10 ps, worst %+.1f ps at %s, first: %s" $suffix $side \
      $count [dict get $compared $side] $diff $key [join [lrange [dict get $failures $side] 0 2] {; }]]
  } else {
    puts [format "PASS views %s %s: %d arcs within 3%% or 10 ps, worst %+.1f ps at %s" $suffix $side [dict get $compared $side] $diff $key]
  }
}
puts "views: every arc is listed in $work/compare_$suffix.txt"
if {$failed} {
  exit 1
}
