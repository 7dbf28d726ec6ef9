# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [dict create]
set scan_flops {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for $master_name"
  }

  # keep the connections
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  # replace the flop under the same name
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  lappend scan_flops $scan_inst

  # The scan input loops back to the flop's own output until the chains are stitched, so shift paths get hold repair now.
  set loop [dict get $nets QN]
  if {$loop eq "NULL"} {
    set loop [dict get $nets D]
  }
  [$scan_inst findITerm SI] connect $loop
  dict incr swapped "$master_name -> [$scan_master getName]"
}

# Drive the scan enables through a two-level tree of 32 loads a buffer, with the flops in name order so that a leaf serves one register.
# An unbuffered enable with 15,000 loads kept repair_design on its parasitics for over 15 minutes.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set fanout 32
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $scan_flops]
set leaves {}
for {set first 0} {$first < [llength $flops]} {incr first $fanout} {
  set index [llength $leaves]
  set leaf [odb::dbInst_create $block $buffer_master scan_en_leaf_$index]
  set net [odb::dbNet_create $block scan_en_leaf_net_$index]
  [$leaf findITerm Y] connect $net
  foreach flop [lrange $flops $first [expr {$first + $fanout - 1}]] {
    [$flop findITerm SE] connect $net
  }
  lappend leaves $leaf
}
for {set first 0} {$first < [llength $leaves]} {incr first $fanout} {
  set index [expr {$first / $fanout}]
  set branch [odb::dbInst_create $block $buffer_master scan_en_branch_$index]
  set net [odb::dbNet_create $block scan_en_branch_net_$index]
  [$branch findITerm A] connect $scan_enable
  [$branch findITerm Y] connect $net
  foreach leaf [lrange $leaves $first [expr {$first + $fanout - 1}]] {
    [$leaf findITerm A] connect $net
  }
}
puts "scan: [llength $flops] scan enables on [llength $leaves] leaf and [expr {([llength $leaves] + $fanout - 1) / $fanout}] branch buffers"

dict for {pair count} $swapped {
  puts "scan: $count $pair"
}

# report the flops left without scan
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]] && [$master getType] eq "CORE"} {
    puts "scan: left as is [$inst getName] ([$master getName])"
    incr plain
  }
}
puts "scan: [tcl::mathop::+ 0 {*}[dict values $swapped]] flops swapped, $plain left without scan"
