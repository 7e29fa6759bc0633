# Placement check of one level

set failures {}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# Constraints
tee -variable sdc_text -quiet [list read_sdc $::env(FLOW_SDC)]
puts $sdc_text
foreach line [split $sdc_text \n] {
  if {[regexp {STA-0(36\d|471)} $line]} {
    lappend failures "constraint: $line"
  }
}

tee -variable setup_text -quiet {check_setup -verbose}
puts $setup_text
foreach line [split $setup_text \n] {
  if {[string match Warning:* $line]} {
    lappend failures "timing: $line"
  }
}

# Macros
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend failures "macro: $name is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macro: $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "macros: [expr {[llength $boxes] / 2}] placed"

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "supply: [expr {$open_supplies - 10}] more supply pins are open"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file grid_$net.rpt} message]} {
    lappend failures "supply: $net grid is not whole ($message)"
  }
}

# Legal placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "placement check: [llength $failures] failures"
  exit 1
}
puts "placement check: passed"
