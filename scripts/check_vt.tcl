# Threshold voltage mix of dmap

set limit 32.0
set database $::env(CHECK_DB)
if {![file readable $database]} {
  error "vt: cannot read $database"
}
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
puts "vt: $database"

# Count the netlist's standard cells, ties included. Taps, fill and decap are left out, so the share does not change when filler is added.
set counts [dict create LVT 0 RVT 0 SLVT 0]
set areas [dict create LVT 0.0 RVT 0.0 SLVT 0.0]
set slvt_masters [dict create]
set skipped [dict create]
set problems {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    dict incr skipped $type
    continue
  }
  set name [$master getName]
  switch -regexp -- $name {
    {_ASAP7_75t_SL$} {set flavour SLVT}
    {_ASAP7_75t_L$} {set flavour LVT}
    {_ASAP7_75t_R$} {set flavour RVT}
    default {
      lappend problems "[$inst getName] ($name) has no known threshold suffix"
      continue
    }
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {$flavour eq "SLVT"} {
    dict incr slvt_masters $name
  }
}
dict for {type count} $skipped {
  puts "vt: $count instances of class $type not counted"
}

# report the shares by count and by area
set total [tcl::mathop::+ {*}[dict values $counts]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
if {$total == 0} {
  error "vt: no standard cell found in $database"
}
puts [format "%-6s %9s %8s %12s %8s" flavour cells share area_um2 share]
foreach flavour {LVT RVT SLVT} {
  puts [format "%-6s %9d %7.2f%% %12.1f %7.2f%%" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}] \
    [dict get $areas $flavour] [expr {100.0 * [dict get $areas $flavour] / $total_area}]]
}

# list the most used SLVT masters
foreach {name count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $slvt_masters] 0 9] {
  puts [format "vt: %6d %s" $count $name]
}

# hold the SLVT share of the cell count to its limit
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$share > $limit} {
  lappend problems [format "SLVT is %.2f%% of %d cells" $share $total]
}
if {[llength $problems]} {
  puts "FAIL slvt_share: [llength $problems] problems, first: [join [lrange $problems 0 4] {; }]"
  exit 1
}
puts [format "PASS slvt_share (%.2f%% of %d cells, limit %.0f%%; %.2f%% of their area)" $share $total $limit [expr {100.0 * [dict get $areas SLVT] / $total_area}]]
