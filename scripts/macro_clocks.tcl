# Clock pins of the hard blocks and their place on the clock tree

proc liberty_clock_pin {cell pin} {
  foreach lib_pin [get_lib_pins -quiet $cell/$pin] {
    if {[get_property $lib_pin is_clock]} {
      return 1
    }
  }
  return 0
}

# Every Liberty clock pin of every block instance, as {instance mterm}
proc macro_clock_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set cell [$master getName]
    if {[get_lib_cells -quiet $cell] eq ""} {
      error "macro clocks: no Liberty cell $cell for [$inst getName], so its clock pins are unknown"
    }
    foreach mterm [$master getMTerms] {
      if {[liberty_clock_pin $cell [$mterm getName]]} {
        lappend pins [list $inst $mterm]
      }
    }
  }
  return $pins
}

# Nets of the ports that the constraints name as clock sources
proc clock_port_nets {block} {
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  return [lsort -unique $nets]
}

# The net one cell up, through the driver's clock input if it has one
proc net_above {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return "NULL"
  }
  set inst [$driver getInst]
  set cell [[$inst getMaster] getName]
  set above "NULL"
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[liberty_clock_pin $cell [[$iterm getMTerm] getName]]} {
      return [$iterm getNet]
    }
    set above [$iterm getNet]
  }
  return $above
}

# Nets at the clock pins of the standard cells: flops, latches and clock gates
proc register_clock_nets {block} {
  set nets {}
  set clock_pins [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set cell [$master getName]
    if {![dict exists $clock_pins $cell]} {
      set names {}
      foreach mterm [$master getMTerms] {
        if {[liberty_clock_pin $cell [$mterm getName]]} {
          lappend names [$mterm getName]
        }
      }
      dict set clock_pins $cell $names
    }
    foreach name [dict get $clock_pins $cell] {
      set net [[$inst findITerm $name] getNet]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

# Every net on the way up from NETS to a clock port, the port nets left out.
# A way that ends anywhere else adds nothing.
proc tree_nets {nets roots} {
  set tree [dict create]
  foreach net $nets {
    set way {}
    while {$net ne "NULL" && ![dict exists $tree $net] && [lsearch -exact $roots $net] < 0
           && [lsearch -exact $way $net] < 0} {
      lappend way $net
      set net [net_above $net]
    }
    if {$net ne "NULL" && ([dict exists $tree $net] || [lsearch -exact $roots $net] >= 0)} {
      foreach step $way {
        dict set tree $step 1
      }
    }
  }
  return $tree
}

# Why a macro clock net is off the tree, or "" when it is on it. The way up
# to a net of the tree may pass buffers and an even number of inverters, and
# nothing else. A clock gate counts as off the tree, because the macros were
# never gated, and so does a clock port's own net, where a pin would see the
# clock far ahead of the registers.
proc clock_tree_fault {net tree roots} {
  set inverters 0
  set seen {}
  while {![dict exists $tree $net]} {
    if {[lsearch -exact $roots $net] >= 0} {
      return "it meets the clock port's net [$net getName] before any net of the tree"
    }
    if {[lsearch -exact $seen $net] >= 0} {
      return "its way up loops at [$net getName]"
    }
    lappend seen $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "no cell drives [$net getName]"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    set lib_cell [lindex [get_lib_cells -quiet $cell] 0]
    if {$lib_cell eq ""} {
      return "[$inst getName] ($cell) has no Liberty cell"
    }
    if {[get_property $lib_cell is_inverter]} {
      incr inverters
    } elseif {![get_property $lib_cell is_buffer]} {
      return "[$inst getName] ($cell) on the way up is neither a buffer nor an inverter"
    }
    set net [net_above $net]
    if {$net eq "NULL"} {
      return "the input of [$inst getName] ($cell) is open"
    }
  }
  if {$inverters % 2} {
    return "$inverters inverters below [$net getName] invert the clock"
  }
  return ""
}

# One line for each pin of ENTRIES ({instance mterm}) that is open or off the tree
proc macro_clock_faults {entries tree roots} {
  set faults {}
  foreach entry $entries {
    lassign $entry inst mterm
    set name [$inst getName]/[$mterm getName]
    set net [[$inst findITerm [$mterm getName]] getNet]
    if {$net eq "NULL"} {
      lappend faults "$name is open"
      continue
    }
    set fault [clock_tree_fault $net $tree $roots]
    if {$fault ne ""} {
      lappend faults "$name on [$net getName] is off the tree: $fault"
    }
  }
  return $faults
}
