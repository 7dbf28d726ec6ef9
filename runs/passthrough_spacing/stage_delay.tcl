# Stage delay of the trial's through nets at SS

set platform $::env(FLOW_HOME)/platforms/asap7
set trial [expr {[info exists ::env(TRIAL_DIR)] ? $::env(TRIAL_DIR) : "/tmp/ndrtest"}]
set spef $trial/obs_out_$::env(LABEL).spef
if {![file readable $spef]} {
  error "stage_delay: no extraction at $spef"
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz

# write the case on SLVT cells with ports on the unconnected pins
# The R and SL buffers share one footprint and pin layout (their LEF differs only in the implant layers), so the
# extraction of the routed R cells stands for the SL ones.
set netlist $trial/ndrtest_stage.v
set ports {}
set body {}
foreach {prefix count cell} {t 40 BUFx12f_ASAP7_75t_SL f 80 BUFx4f_ASAP7_75t_SL} {
  for {set i 0} {$i < $count} {incr i} {
    lappend ports in_$prefix$i out_$prefix$i
    lappend body "  input in_$prefix$i; output out_$prefix$i; wire $prefix$i;"
    lappend body "  $cell u$prefix${i}_d (.A(in_$prefix$i), .Y($prefix$i)); $cell u$prefix${i}_l (.A($prefix$i), .Y(out_$prefix$i));"
  }
}
set channel [open $netlist w]
puts $channel "module ndrtest ([join $ports {, }]);\n[join $body \n]\nendmodule"
close $channel
read_verilog $netlist
link_design ndrtest
read_spef $spef

# drive every path with the repeater model's 20 ps slew
set_input_transition 20 [all_inputs]
set_load 0 [all_outputs]

# time each through stage from driver input to load input
set delays {}
for {set i 0} {$i < 40} {incr i} {
  set path_end [lindex [find_timing_paths -unconstrained -through [get_pins ut${i}_l/A]] 0]
  set times {}
  foreach point [get_property $path_end points] {
    dict set times [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  if {![dict exists $times ut${i}_d/A] || ![dict exists $times ut${i}_l/A]} {
    error "stage_delay: path through ut${i}_l/A does not pass the stage's pins"
  }
  set delay [expr {[dict get $times ut${i}_l/A] - [dict get $times ut${i}_d/A]}]
  set slew [get_property [get_pins ut${i}_l/A] slew_max]
  set net [sta::find_net t$i]
  if {[$net wire_capacitance [sta::cmd_scene] max] <= 0} {
    error "stage_delay: net t$i has no parasitics from $spef"
  }
  set load [sta::format_capacitance [$net capacitance [sta::cmd_scene] max] 2]
  lappend delays [list $delay t$i $slew $load]
  puts [format "stage_delay: t%-3d %7.2f ps  slew %6.2f ps  net load %s fF" $i $delay $slew $load]
}
set sorted [lsort -real -index 0 $delays]
set sum 0.0
foreach row $delays {
  set sum [expr {$sum + [lindex $row 0]}]
}
puts [format "stage_delay: %s, 40 through stages, mean %.2f ps, fastest %.2f ps (%s), slowest %.2f ps (%s)" \
  $::env(LABEL) [expr {$sum / 40}] [lindex $sorted 0 0] [lindex $sorted 0 1] [lindex $sorted end 0] [lindex $sorted end 1]]
