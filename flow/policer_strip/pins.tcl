# Pin placement of the strip: every signal pin on the west edge
#
# The pin order file lists the west edge from north to south: the register
# port and scan first, then lanes 0 and 1, core_clk and core_rst_n, lanes 2
# and 3. Each lane's pins are spread evenly along the quarter of the edge
# beside the bank of the same number, a margin in from the bank's ends. The
# register port and scan run down from the north corner at the closest pitch
# that the file allows, and lane 0 takes what they leave of bank 0's
# quarter. The clock and reset sit on the middle channel's centre line,
# between lanes 1 and 2.

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set plan [strip_plan]
set die_height [dict get $plan die_height]
set pitch $::env(POLICER_STRIP_PIN_PITCH)
set margin $::env(POLICER_STRIP_PIN_MARGIN)

# groups of the pin order file, in the file's order
set order [open $::env(POLICER_PIN_ORDER)]
gets $order
set groups [dict create management {} lane0 {} lane1 {} clock {} lane2 {} lane3 {}]
while {[gets $order line] >= 0} {
  set pin [lindex [split $line ,] 0]
  if {[$block findBTerm $pin] eq "NULL"} {
    error "pin order: $pin is not a port of [$block getName]"
  }
  if {[regexp {^lane([0-3])_} $pin -> lane]} {
    dict lappend groups lane$lane $pin
  } elseif {$pin in {core_clk core_rst_n}} {
    dict lappend groups clock $pin
  } else {
    dict lappend groups management $pin
  }
}
close $order
set listed [llength [concat {*}[dict values $groups]]]
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$listed != $ports} {
  error "pin order: $listed pins listed, the top has $ports signal ports"
}

proc put_pins {pins top bottom} {
  set count [llength $pins]
  set step [expr {$count > 1 ? ($top - $bottom) / ($count - 1) : 0.0}]
  set y $top
  foreach pin $pins {
    place_pin -pin_name $pin -layer M6 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $step}]
  }
}

# register port and scan, from the north corner down
set management [dict get $groups management]
set top [expr {$die_height - $margin}]
set management_bottom [expr {$top - $pitch * ([llength $management] - 1)}]
put_pins $management $top $management_bottom

# lanes, each beside its bank
foreach lane {0 1 2 3} {
  lassign [dict get $plan banks $lane] x y width height
  set lane_top [expr {min($y + $height - $margin, $management_bottom - $pitch)}]
  set lane_bottom [expr {$y + $margin}]
  set pins [dict get $groups lane$lane]
  if {($lane_top - $lane_bottom) / ([llength $pins] - 1) < $pitch} {
    error "lane $lane: [llength $pins] pins do not fit beside its bank at a $pitch um pitch"
  }
  put_pins $pins $lane_top $lane_bottom
}

# core clock and reset on the middle channel's centre line
set middle [dict get $plan middle]
put_pins [dict get $groups clock] [expr {$middle + $pitch / 2}] [expr {$middle - $pitch / 2}]
