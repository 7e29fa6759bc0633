# Drivers without full parasitics that drive a load. Tie cells and drivers of
# nets without loads carry no path and are left out. A name that cannot be
# looked up counts as unannotated.

proc unannotated_drivers {} {
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers} $report]} {
    error "no annotation count in report_parasitic_annotation"
  }

  # names listed under both counts, of unannotated and of partly annotated drivers
  set missing {}
  set listed 0
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {[string match "Found *" $name]} {
      set listed 1
      continue
    }
    if {!$listed || $name eq ""} {
      continue
    }

    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    } elseif {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {$pin eq ""} {
      lappend missing $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend missing $name
    }
  }
  return $missing
}
