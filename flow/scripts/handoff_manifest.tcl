# Manifest of the hand-off folder, for tclsh
#   tclsh handoff_manifest.tcl FOLDER GDS_REPORT ENTRY ...
# where each ENTRY is "file|how it was made|source ..." with the file relative to FOLDER

lassign $argv folder gds_report
set entries [lrange $argv 2 end]

proc digest {path} {
  return [lindex [exec sha256sum $path] 0]
}

set out [open [file join $folder MANIFEST] w]
puts $out "Policer subsystem hand-off"
puts $out ""
puts $out "GDS, netlists and SPEF are build outputs and are never committed. The text"
puts $out "views (the subsystem LEF, its Liberty, the constraints of each mode and the"
puts $out "spare cell maps) are also committed under views/, and sign-off compares the"
puts $out "committed copies with these."
puts $out ""
puts $out "spares/ maps the spare cells of each level for metal-only changes, one row a"
puts $out "cell with its lower left corner in um and its DEF orientation. The bank's map"
puts $out "is in the bank's own coordinates, which each bank instance's location and"
puts $out "orientation in the top's DEF take to the top's. An input reads 'tied' while"
puts $out "it is still on its group's tie net, and a cell's status turns from 'spare' to"
puts $out "'used' once a change takes an input off that net or connects the output of a"
puts $out "logic or tie cell."
puts $out ""
puts $out "The platform gives the fakeram_256x128 and fakeregfile_128x64 memories no"
puts $out "layout, so their cells in the GDS are empty and no layout stands in for them:"
set report [open $gds_report]
foreach line [split [string trimright [read $report]] "\n"] {
  puts $out "  $line"
}
close $report
puts $out "They have one typical Liberty view, used at every corner, so every figure"
puts $out "that rests on it is an estimate."
puts $out ""

set sources {}
foreach entry $entries {
  lassign [split $entry |] name maker inputs
  set path [file join $folder $name]
  puts $out $name
  puts $out "  sha256 [digest $path], [file size $path] bytes"
  puts $out "  $maker"
  puts $out "  from [join $inputs {, }]"
  foreach input $inputs {
    dict set sources $input 1
  }
}

puts $out ""
puts $out "Sources"
foreach input [lsort [dict keys $sources]] {
  if {[file isfile $input]} {
    puts $out "  $input  sha256 [digest $input]"
  } else {
    puts $out "  $input  MISSING"
  }
}
close $out
