# Spare-cell edits for the change files in eco/

# Every edit goes through eco_connect, so that eco.tcl knows which nets
# changed pins and destroys the wires of those alone.
set ::eco_touched [dict create]
set ::eco_changes {}
set ::eco_spares_taken {}
set ::eco_setup_margin 100.0
set ::eco_gates {}
set ::eco_watched {}

proc eco_block {} {
  return [ord::get_db_block]
}

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] $net
  }
}

proc eco_tie_net {inst} {
  if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
    error "eco: [$inst getName] is not a spare cell"
  }
  return [[eco_block] findNet ${group}_low]
}

proc eco_signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend iterms $iterm
  }
  return $iterms
}

# A spare is free while every input sits on its group's tie net and every
# output is open. A spare flop is clocked and on a scan chain from the start,
# so only its D pin tells.
proc eco_spare_free {inst} {
  set tie [eco_tie_net $inst]
  foreach iterm [eco_signal_iterms $inst] {
    set net [$iterm getNet]
    if {[eco_spare_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "D" && ($net eq "NULL" || [$net getName] ne [$tie getName])} {
        return 0
      }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ne [$tie getName]} {
        return 0
      }
    } elseif {$net ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc eco_spare_flop {inst} {
  return [string match spare_g*_flop* [$inst getName]]
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free spares of one function (buf, inv, nand, ...) in the group nearest
# to a point, at least count of them
proc eco_nearest_spares {function count x y} {
  set groups [dict create]
  foreach inst [[eco_block] getInsts] {
    if {![regexp "^(spare_g\[0-9\]+)_${function}\[0-9\]+\$" [$inst getName] -> group]} {
      continue
    }
    if {[eco_spare_free $inst]} {
      dict lappend groups $group $inst
    }
  }
  set best ""
  set best_distance 0
  dict for {group members} $groups {
    if {[llength $members] < $count} {
      continue
    }
    set members [lsort -command eco_by_name $members]
    set distance 0
    foreach inst [lrange $members 0 [expr {$count - 1}]] {
      lassign [eco_center $inst] spare_x spare_y
      set distance [expr {max($distance, abs($spare_x - $x) + abs($spare_y - $y))}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best [lrange $members 0 [expr {$count - 1}]]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no group has $count free spare $function cells"
  }
  return $best
}

proc eco_by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Takes a spare off its tie net. Its dont_touch is lifted while it is wired
# and set again by eco_done, so that later repairs leave it in place.
proc eco_take_spare {inst} {
  set tie [eco_tie_net $inst]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  foreach iterm [eco_signal_iterms $inst] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq [$tie getName]} {
      $iterm disconnect
    }
  }
  eco_touch $tie
  lappend ::eco_spares_taken $inst
  return $inst
}

proc eco_connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      error "eco: net [$old getName] is dont_touch"
    }
    $iterm disconnect
    eco_touch $old
  }
  $iterm connect $net
  eco_touch $net
}

proc eco_new_net {name} {
  if {[[eco_block] findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  return [odb::dbNet_create [eco_block] $name]
}

# Puts a spare buffer, or a pair of spare inverters, of the nearest group
# in front of one load pin. The pin must have setup to spare at the slow
# corner and meet hold, as timed on the start database.
proc eco_buffer_pin {pin_name {function buf}} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    error "eco: no single pin $pin_name"
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || $setup > 1e20 || $hold > 1e20} {
    error "eco: $pin_name is not timed (setup $setup, hold $hold)"
  }
  if {$setup < $::eco_setup_margin} {
    error "eco: $pin_name has [format %.1f $setup] ps of setup slack, below the $::eco_setup_margin ps asked for"
  }
  if {$hold < 0} {
    error "eco: $pin_name misses hold by [format %.1f [expr {-$hold}]] ps"
  }

  set load [sta::sta_to_db_pin $pin]
  set net [$load getNet]
  if {$net eq "NULL"} {
    error "eco: $pin_name is open"
  }
  lassign [eco_center [$load getInst]] x y

  switch $function {
    buf { set spares [eco_nearest_spares buf 1 $x $y] }
    inverter_pair { set spares [eco_nearest_spares inv 2 $x $y] }
    default { error "eco: unknown insertion $function" }
  }

  # chain the spares from the old net to the load
  set source $net
  foreach inst $spares {
    eco_take_spare $inst
    set output [eco_new_net [$inst getName]_out]
    eco_connect [$inst findITerm A] $source
    eco_connect [$inst findITerm Y] $output
    set source $output
  }
  eco_connect $load $source

  set names [lmap inst $spares {$inst getName}]
  lappend ::eco_changes [dict create pin $pin_name net [$net getName] spares $names \
    setup $setup hold $hold]
  puts "eco: $pin_name takes [join $names { and }] from net [$net getName]"
}

# Functional changes
# A change file names the registers and gates of the start database whose
# nets it takes, puts spare gates between them and moves the old loads onto
# the new output. Load pins must have setup to spare and meet hold, as for a
# buffer, and are all checked before the first edit.
proc eco_iterm {pin_name} {
  if {![regexp {^(.+)/([^/]+)$} $pin_name -> inst_name mterm]} {
    error "eco: $pin_name is not INSTANCE/PIN"
  }
  set inst [[eco_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [[eco_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL" || [$inst findITerm $mterm] eq "NULL"} {
    error "eco: no pin $pin_name"
  }
  return [$inst findITerm $mterm]
}

proc eco_pin_net {pin_name} {
  set net [[eco_iterm $pin_name] getNet]
  if {$net eq "NULL"} {
    error "eco: $pin_name is open"
  }
  return $net
}

# Loads of a register output other than the next scan flop's SI
proc eco_functional_loads {pin_name} {
  set loads {}
  foreach iterm [[eco_pin_net $pin_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $loads
}

proc eco_pin_slack {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    error "eco: the timer finds no single pin $pin_name"
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || $setup > 1e20 || $hold > 1e20} {
    error "eco: $pin_name is not timed (setup $setup, hold $hold)"
  }
  if {$setup < $::eco_setup_margin} {
    error "eco: $pin_name has [format %.1f $setup] ps of setup slack, below the $::eco_setup_margin ps asked for"
  }
  if {$hold < 0} {
    error "eco: $pin_name misses hold by [format %.1f [expr {-$hold}]] ps"
  }
  return [list $setup $hold]
}

proc eco_check_pins {pin_names} {
  set slacks [dict create]
  foreach pin_name $pin_names {
    dict set slacks $pin_name [eco_pin_slack $pin_name]
  }
  return $slacks
}

# Wires a spare of one function from the group nearest to the instance of
# pin NEAR, with its inputs on the nets that PINS names (pin and net pairs,
# a net given by name or as INSTANCE/PIN), and returns its new output net's
# name.
proc eco_gate {function pins near net_name} {
  lassign [eco_center [[eco_iterm $near] getInst]] x y
  set inst [lindex [eco_nearest_spares $function 1 $x $y] 0]
  set nets {}
  foreach {pin source} $pins {
    if {[string first / $source] >= 0} {
      set net [eco_pin_net $source]
    } else {
      set net [[eco_block] findNet $source]
    }
    if {$net eq "NULL"} {
      error "eco: no net $source"
    }
    lappend nets $pin $net
  }
  eco_take_spare $inst
  foreach {pin net} $nets {
    eco_connect [$inst findITerm $pin] $net
  }
  set output [eco_new_net $net_name]
  eco_connect [$inst findITerm Y] $output
  set units [[eco_block] getDbUnitsPerMicron]
  lassign [eco_center $inst] spare_x spare_y
  set distance [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / double($units)}]
  lappend ::eco_gates [list [$inst getName] $function $near [format %.1f $distance]]
  puts "eco: [$inst getName] drives $net_name, [format %.1f $distance] um from [[[eco_iterm $near] getInst] getName]"
  return $net_name
}

# A path that the change must not lengthen, timed before the first edit
# and again after routing
proc eco_watch_path {from to} {
  set corner [lindex $::env(CORNERS) 0]
  set path [lindex [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay max -corner $corner] 0]
  if {$path eq ""} {
    error "eco: no path from $from to $to"
  }
  lappend ::eco_watched [list $from $to [get_property $path slack]]
}

# Moves load pins onto a new net; SLACKS comes from eco_check_pins
proc eco_move_loads {pin_names net_name slacks spares} {
  set net [[eco_block] findNet $net_name]
  foreach pin_name $pin_names {
    set iterm [eco_iterm $pin_name]
    set old [$iterm getNet]
    eco_connect $iterm $net
    lassign [dict get $slacks $pin_name] setup hold
    lappend ::eco_changes [dict create pin $pin_name net [$old getName] spares $spares \
      setup $setup hold $hold]
    puts "eco: $pin_name moves from [$old getName] to [$net getName]"
  }
}

# Spares in use keep their dont_touch, and the tie nets get theirs back.
# Flops stay free of it, since the tree builder stops on a dont_touch flop.
proc eco_done {} {
  foreach inst $::eco_spares_taken {
    if {![eco_spare_flop $inst]} {
      $inst setDoNotTouch 1
    }
    [eco_tie_net $inst] setDoNotTouch 1
  }
}
