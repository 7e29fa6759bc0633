# Gate-level simulation models of the ASAP7 cells in every threshold flavour

set output [lindex $argv 0]
set sources [lrange $argv 1 end]
if {$output eq "" || [llength $sources] == 0} {
  puts stderr "usage: tclsh cell_models.tcl OUTPUT MODEL_FILE..."
  exit 2
}

set modules {}
set others {}
foreach source $sources {
  set handle [open $source]
  set text [read $handle]
  close $handle

  # modules apart from the rest
  set module ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*module\s} $line]} {
      set module "$line\n"
    } elseif {$module ne ""} {
      append module "$line\n"
      if {[regexp {^\s*endmodule\M} $line]} {
        lappend modules $module
        set module ""
      }
    } else {
      append others "$line\n"
    }
  }
}
regsub -all {(?n)^\s*`(celldefine|endcelldefine|timescale).*$} $others {} others

# Flop outputs get 10 ps of delay. Without it a flop behind a deeper clock
# buffer chain could, in a zero-delay simulation, sample the data that its
# neighbour launched at the same edge.
set flops 0
set body ""
foreach module $modules {
  if {[regexp {\maltos_dff} $module]} {
    if {[regsub -all {(?n)^(\s*)buf \((QN?),} $module {\1buf #(0.01) (\2,} module] > 0} {
      incr flops
    }
  }
  append body "`celldefine\n$module\n`endcelldefine\n"
}

# The kit has models of the R flavour only. The L and SL cells have the same
# function, so every model is written once more under each of their names.
set handle [open $output w]
puts $handle "`timescale 1ns/1ps"
puts $handle $others
foreach flavour {R L SL} {
  puts $handle [regsub -all {_ASAP7_75t_R\M} $body "_ASAP7_75t_$flavour"]
}
close $handle

puts "cell models: [llength $modules] cells, $flops flops, flavours R L SL in $output"
