# Parasitic annotation of a loaded design, for the own checks that read a SPEF
#
# Returns the number of unannotated and of partly annotated drivers whose nets reach a
# load. A driver whose net has no other pin (an unread input port, a dummy clock load's
# output) has no wire to annotate, and is not counted. Stops when the report cannot be read.

proc spef_gaps {who} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "$who: cannot read the parasitic annotation report: $annotation"
  }
  # the unannotated drivers are listed one a line, before the partial count
  set section [split [regsub {Found \d+ partially unannotated drivers.*$} $annotation ""] "\n"]
  set names {}
  foreach line $section {
    set name [string trim $line]
    if {$name ne "" && ![string match "Found *" $name]} {
      lappend names $name
    }
  }
  if {[llength $names] != $listed} {
    error "$who: the annotation report lists [llength $names] drivers for $listed"
  }
  set bare 0
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      # a top port's net carries the port's name
      set net [get_nets -quiet $name]
    } else {
      error "$who: the annotation report names $name, which is neither a pin nor a port"
    }
    if {[llength $net] == 0} {
      continue
    }
    set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    if {$others > 0} {
      incr bare
    }
  }
  puts "$who: [expr {$listed - $bare}] unannotated drivers reach no load and are not counted"
  return [list $bare $partial]
}
