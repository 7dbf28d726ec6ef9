# Timing report at placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > ${stage_reports}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > ${stage_reports}_hold.rpt

# Name the unit of a pin by its instance's hierarchy, or as a port.
proc unit_of {pin} {
  set parts [split [get_full_name $pin] /]
  if {[llength $parts] == 1} {
    return "port"
  }
  set hierarchy [lrange $parts 0 end-2]
  if {![llength $hierarchy]} {
    return "top"
  }
  return [join $hierarchy /]
}

# group the failing endpoints by start and end unit
set groups [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set key "[unit_of $start] -> [unit_of $end]"
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 [sta::time_sta_ui [$path_end slack]] [get_full_name $start] [get_full_name $end]]
  }
  dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr {[lindex [dict get $groups $key] 0] + 1}]]
}

# write the table and the worst path of each group
set channel [open ${stage_reports}_units.rpt w]
puts $channel [format "%-80s %9s %9s  %s" "start unit -> end unit" endpoints worst_ps "worst path"]
dict for {key row} $groups {
  lassign $row count worst start end
  puts $channel [format "%-80s %9d %9.1f  %s -> %s" $key $count $worst $start $end]
}
close $channel
puts [read [set channel [open ${stage_reports}_units.rpt]]][close $channel]
set first 1
dict for {key row} $groups {
  set redirect [expr {$first ? ">" : ">>"}]
  report_checks -through [lindex $row 2] -to [lindex $row 3] -path_delay max -fields {slew capacitance fanout} -digits 1 {*}$redirect ${stage_reports}_unit_paths.rpt
  set first 0
}
