# dmap det_ready choice beside the port buffers, used by the global-route stage and by the post-route repair
#
# The detector's budgets leave 145.9 ps at SS from det_sop to det_ready (892.9 ps less 360 ps each
# way and 27 ps of uncertainty). Synthesis built the choice between the two registered outcomes as an inverter of
# det_sop, an AOI21 and an AND2 with the common gate term, 20 um from the port buffers (161.2 ps on the fourth
# layout's extraction). The step keeps that cone for the block's own use of the handshake and drives the output
# buffer from a copy beside the port buffers: one AOI22 with det_sop and its complement, whose other inputs are
# formed from the registers ahead of it, so that det_sop meets at most an inverter and one gate. The cone is found by
# its structure and the step stops if the structure differs; signoff's equivalence check judges the result.
#
# rebuild_ready_choice names its cells and nets with prefix, returns the nets whose parasitics it changed, and does
# nothing where det_ready's output buffer is already driven by such a choice.
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "ready choice: net [$net getName] has no driver"
}
proc eco_input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ready choice: [$inst getName] has no net on $pin"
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
    error "ready choice: cannot create $name ($master)"
  }
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
proc eco_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "ready choice: cannot create net $name"
  }
  return $net
}
proc rebuild_ready_choice {prefix} {
  set block [ord::get_db_block]
  set ready_port [$block findBTerm det_ready]
  set sop_port [$block findBTerm det_sop]
  set out_buffer [[eco_driver [$ready_port getNet]] getInst]
  set sop_loads [[$sop_port getNet] getITerms]
  if {[llength $sop_loads] != 1 || [eco_family [[lindex $sop_loads 0] getInst]] ne "BUF"} {
    error "$prefix: det_sop does not meet a single buffer"
  }
  set in_buffer [[lindex $sop_loads 0] getInst]
  set sop [[$in_buffer findITerm Y] getNet]
  set ready_net [eco_input_net $out_buffer A]
  set gate [[eco_driver $ready_net] getInst]
  if {[string match *_ready_choice [$gate getName]] && [eco_family $gate] eq "AOI22"} {
    puts "$prefix: [$out_buffer getName] is already driven by [$gate getName]"
    return {}
  }
  if {[eco_family $out_buffer] ne "BUF" || [eco_family $gate] ne "AND2"} {
    error "$prefix: det_ready is not an AND2 behind its output buffer"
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
    error "$prefix: no AOI21 ahead of [$gate getName]"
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
    error "$prefix: [$choice getName] is not the choice (!det_sop & p) | (det_sop & q)"
  }
  # det_ready = common & (det_sop ? !q : !p) = AOI22(det_sop, q | !common, !det_sop, p | !common)
  set here [$out_buffer getLocation]
  set there [$gate getLocation]
  set common_n [eco_new_net ${prefix}_common_n]
  set sop_n [eco_new_net ${prefix}_sop_n]
  set q_or [eco_new_net ${prefix}_sop_off]
  set p_or [eco_new_net ${prefix}_other_off]
  set choice_out [eco_new_net ${prefix}_out]
  set cell [eco_new_cell ${prefix}_common_inv INVx1_ASAP7_75t_SL {*}$there]
  [$cell findITerm A] connect $common
  [$cell findITerm Y] connect $common_n
  set cell [eco_new_cell ${prefix}_sop_or OR2x2_ASAP7_75t_SL {*}$there]
  [$cell findITerm A] connect $q_net
  [$cell findITerm B] connect $common_n
  [$cell findITerm Y] connect $q_or
  set cell [eco_new_cell ${prefix}_other_or OR2x2_ASAP7_75t_SL {*}$there]
  [$cell findITerm A] connect $p_net
  [$cell findITerm B] connect $common_n
  [$cell findITerm Y] connect $p_or
  set cell [eco_new_cell ${prefix}_sop_inv INVx2_ASAP7_75t_SL {*}$here]
  [$cell findITerm A] connect $sop
  [$cell findITerm Y] connect $sop_n
  set cell [eco_new_cell ${prefix}_choice AOI22x1_ASAP7_75t_SL {*}$here]
  [$cell findITerm A1] connect $sop
  [$cell findITerm A2] connect $q_or
  [$cell findITerm B1] connect $sop_n
  [$cell findITerm B2] connect $p_or
  [$cell findITerm Y] connect $choice_out
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $choice_out
  puts "$prefix: [$out_buffer getName] now driven by ${prefix}_choice (AOI22) beside the port buffers; the cone of\
    [$gate getName], [$choice getName] and [$and_sop getName] keeps the block's own use"
  return [list [$sop getName] [$ready_net getName] [$common getName] [$q_net getName] [$p_net getName]]
}
