# Outputs behind a fan-out tree. A port whose path runs down a buffer tree waits for every level of it, while each
# level carries the same value, so the first load on the port's worst path that a tree buffer drives moves up to the
# level that gives the port the most slack, up to three times a port. Used by the scan stage, where the trees are
# built, and by the post-route repair. The nets that change are estimated from placement.

proc tree_levels {net} {
  set levels {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $levels
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend levels $net
  }
}

proc port_slack {port} {
  return [get_property [lindex [find_timing_paths -to $port -path_delay max] 0] slack]
}

proc move_tap {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  foreach changed [list $old $net] {
    est::estimate_parasitic_net [sta::find_net [$changed getName]]
  }
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
    }
  }
  return $worst
}

# Move loads for every output port whose worst setup slack is under margin (in the SDC's unit). Returns the names of
# the nets that changed; tag starts each log line. With a slew limit, a level whose loads would then pass it is not
# taken: a register's output inverter drove 611 ps after a repair chain's buffer moved onto it.
proc lift_tree_taps {margin tag {slew_limit 0}} {
  set block [ord::get_db_block]
  set changed {}
  set moved_taps 0
  foreach port [get_ports -filter "direction == output"] {
    for {set round 1} {$round <= 3} {incr round} {
      set path [lindex [find_timing_paths -to $port -path_delay max] 0]
      if {$path eq "" || [get_property $path slack] >= $margin || [get_ports -quiet [get_full_name [get_property $path startpoint]]] ne ""} {
        break
      }

      # Take the data pins after the launching register's output, before any edit: an edit leaves the path stale,
      # and the clock pins ahead of the output must stay on their tree.
      set best [get_property $path slack]
      set pins {}
      set launched 0
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          set launched 1
        } elseif {$launched && [get_property $pin direction] eq "input" && [get_ports -quiet [get_full_name $pin]] eq ""} {
          lappend pins [get_full_name $pin]
        }
      }

      # Try each load that a tree buffer drives, nearest the launch first, and keep the first move that gains.
      set moved 0
      foreach name $pins {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
          continue
        }
        set home [$iterm getNet]
        set levels [tree_levels $home]
        if {![llength $levels]} {
          continue
        }
        set choice $home
        foreach level $levels {
          move_tap $iterm $level
          set slack [port_slack $port]
          puts [format "%s: round %d, %s with %s on %s: %.1f ps" $tag $round [get_full_name $port] $name [$level getName] $slack]
          if {$slew_limit > 0 && [worst_load_slew $level] > $slew_limit} {
            puts [format "%s: %s over the slew limit there" $tag [$level getName]]
            continue
          }
          if {$slack > $best + 0.5} {
            set best $slack
            set choice $level
          }
        }
        move_tap $iterm $choice
        if {$choice ne $home} {
          lappend changed [$home getName] [$choice getName]
          puts [format "%s: %s moved from %s to %s, %s at %.1f ps" $tag $name [$home getName] [$choice getName] [get_full_name $port] $best]
          incr moved_taps
          set moved 1
          break
        }
      }
      if {!$moved} {
        break
      }
    }
  }
  puts "$tag: $moved_taps loads moved up their trees"
  return $changed
}
