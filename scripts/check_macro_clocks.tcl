# Macro clock pins of a database after the clock tree

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

read_db [setting LAYOUT_DB]
foreach lib [setting LIB_FILES] {
  read_liberty $lib
}
read_sdc [setting SDC_FILE]
source [file join [file dirname [info script]] macro_clocks.tcl]

set block [ord::get_db_block]
set roots [clock_port_nets $block]

# Pins by tree
# The masters in BRANCH_MASTERS hang on the branch below BRANCH_NET, the
# other macros on the register tree.
set memories {}
set branch {}
foreach pin [macro_clock_pins $block] {
  if {[lsearch -exact [setting BRANCH_MASTERS] [[[lindex $pin 0] getMaster] getName]] >= 0} {
    lappend branch $pin
  } else {
    lappend memories $pin
  }
}
# The pins of the masters in GATED_MACROS reach the tree through exactly one
# clock gate each, with its test enable on scan_en; the others through none.
set gated_masters [setting GATED_MACROS]
set faults [macro_clock_faults $memories [tree_nets [register_clock_nets $block] $roots] $roots $gated_masters]
if {[llength $branch] > 0} {
  set branch_net [$block findNet [setting BRANCH_NET]]
  if {$branch_net eq "NULL"} {
    lappend faults "no branch net '[setting BRANCH_NET]' for [llength $branch] pins"
  } else {
    lappend faults {*}[macro_clock_faults $branch [tree_nets [list $branch_net] $roots] $roots]
  }
}

set failures 0
set found [expr {[llength $memories] + [llength $branch]}]
set expected [setting MACRO_CLOCK_PINS $found]
if {$found == $expected && $found > 0} {
  puts "PASS macro clock pins: $found in [$block getName] (expected $expected)"
} else {
  puts "FAIL macro clock pins: $found in [$block getName] (expected $expected)"
  incr failures
}
foreach fault $faults {
  puts "FAIL macro clock $fault"
  incr failures
}
if {[llength $faults] == 0} {
  set gated 0
  foreach pin $memories {
    if {[lsearch -exact $gated_masters [[[lindex $pin 0] getMaster] getName]] >= 0} {
      incr gated
    }
  }
  set text "[llength $memories] on the register tree, $gated of them through one clock gate each"
  if {[setting BRANCH_MASTERS] ne ""} {
    append text ", [llength $branch] on the branch below [setting BRANCH_NET]"
  }
  puts "PASS macro clocks: $text"
}

if {$failures == 0} {
  puts "MACRO CLOCKS PASS"
} else {
  puts "MACRO CLOCKS FAIL: $failures items"
  exit 1
}
