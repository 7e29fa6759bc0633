# Clock tree report of a level, or of the top flat with its banks, at SS in functional mode

set failures 0

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc judge {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# Limits of the Policer subsystem specification, section Clock tree (arrival
# window, largest insertion at SS, hold cells) and section Timing budgets (SLVT)
set window_limit [setting WINDOW_LIMIT_PS 100]
set insertion_limit [setting INSERTION_LIMIT_PS 600]
set hold_limit [setting HOLD_AREA_LIMIT_PCT 10]
set slvt_limit [setting SLVT_LIMIT_PCT 25]

# The timing repair names each hold buffer that it inserts holdN.
set hold_pattern [setting HOLD_BUFFER_PATTERN {^hold[0-9]+$}]

# Design
# A level is read from its own routed netlist. The top is read flat with the
# bank's netlist in every bank instance, so that the banks' own flops and
# register files are sinks of the top's tree.
foreach lef [setting LEF_FILES] {
  read_lef $lef
}
foreach lib [setting LIB_FILES] {
  read_liberty $lib
}
foreach netlist [list [setting BANK_NETLIST] [setting TOP_NETLIST]] {
  if {$netlist ne ""} {
    read_verilog $netlist
  }
}
link_design -hier [setting DESIGN]
read_sdc [setting SDC_FILE]
set_propagated_clock [all_clocks]

# Parasitics
# Every instance of the bank takes the bank's own extraction under its path.
set spef [setting SPEF_FILE]
if {$spef eq ""} {
  puts "FAIL parasitics: no SPEF_FILE for [setting TOP_NETLIST]"
  puts "CLOCK REPORT FAIL"
  exit 1
}
read_spef $spef
foreach instance [setting BANK_INSTANCES] {
  read_spef -path $instance [setting BANK_SPEF_FILE]
}
puts "design [[ord::get_db_block] getName] from [setting TOP_NETLIST], parasitics from $spef"
source [file join [file dirname [info script]] annotation.tcl]
set missing [unannotated_drivers]
judge [expr {[llength $missing] == 0}] \
  [string trim "parasitics: [llength $missing] loaded drivers without them [lrange $missing 0 4]"]

# Cells
# Tap, fill and decap cells are not logic and stay out of both shares.
set block [ord::get_db_block]
set cell_count 0
set cell_area 0.0
set slvt_count 0
set hold_count 0
set hold_area 0.0
set hard_blocks {}
set macro_sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    if {![string match fake* $master_name]} {
      lappend hard_blocks [$inst getName]
    }
    foreach mterm [$master getMTerms] {
      set lib_pin [get_lib_pins -quiet "$master_name/[$mterm getName]"]
      if {$lib_pin ne "" && [get_property $lib_pin is_clock]} {
        lappend macro_sinks [get_pins "[$inst getName]/[$mterm getName]"]
      }
    }
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL $master_name]} {
    incr slvt_count
  }
  if {[regexp $hold_pattern [lindex [split [$inst getName] /] end]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}

# A hardened block read as a macro hides its own sinks, so the window
# would leave them out.
judge [expr {[llength $hard_blocks] == 0}] \
  [string trim "flat: [llength $hard_blocks] hardened blocks read as macros [lrange $hard_blocks 0 3]"]

# Sinks: flop clock pins and memory clock pins
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
foreach pin $macro_sinks {
  dict set sinks [get_full_name $pin] $pin
}
puts "sinks: [dict size $sinks] ([llength $macro_sinks] memory clock pins)"

# Arrivals by clock
# The late rising arrival at SS, with the SDC's derates, is taken as the
# insertion delay from the clock port.
set unclocked {}
set by_clock {}
foreach pin [dict values $sinks] {
  set arrival [get_property $pin arrival_max_rise]
  set clocks [get_property $pin clocks]
  if {$arrival eq "" || [llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  foreach clock $clocks {
    dict lappend by_clock [get_name $clock] [list $arrival [get_full_name $pin]]
  }
}
judge [expr {[llength $unclocked] == 0}] \
  [string trim "clocked sinks: [llength $unclocked] without a clock arrival [lrange $unclocked 0 3]"]

dict for {clock entries} $by_clock {
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set window [expr {$latest - $earliest}]
  judge [expr {$window <= $window_limit}] \
    [format "%s arrival window %.1f ps (limit %.1f) over %d sinks, %.1f ps at %s to %.1f ps at %s" \
      $clock $window $window_limit [llength $entries] $earliest $earliest_pin $latest $latest_pin]
  judge [expr {$latest <= $insertion_limit}] [format "%s largest insertion delay %.1f ps (limit %.1f)" \
    $clock $latest $insertion_limit]
}
judge [expr {[dict size $by_clock] > 0}] "clocks with sinks: [dict keys $by_clock]"

# Shares
if {$cell_count == 0} {
  judge 0 "standard cells: none found"
} else {
  set hold_share [expr {100.0 * $hold_area / $cell_area}]
  set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
  judge [expr {$hold_share <= $hold_limit}] \
    [format "hold buffer area %.2f%% (limit %.1f%%), %d buffers, %.1f of %.1f um2" \
      $hold_share $hold_limit $hold_count $hold_area $cell_area]
  judge [expr {$slvt_share <= $slvt_limit}] [format "SLVT cells %.2f%% (limit %.1f%%), %d of %d" \
    $slvt_share $slvt_limit $slvt_count $cell_count]
}

if {$failures == 0} {
  puts "CLOCK REPORT PASS"
} else {
  puts "CLOCK REPORT FAIL: $failures items"
  exit 1
}
