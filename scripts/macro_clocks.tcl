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

# The clock gate that drives NET, or "" when its driver is no clock gate
proc clock_gate_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return $inst
  }
  return ""
}

# Why a clock gate's test enable does not come from the scan_en port, through
# buffers and an even number of inverters, or ""
proc clock_gate_test_fault {inst} {
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "the test enable of [$inst getName] is open"
  }
  set net [$iterm getNet]
  set inverters 0
  set seen {}
  while {[lsearch -exact $seen $net] < 0} {
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        if {$inverters % 2} {
          return "the test enable of [$inst getName] is scan_en inverted"
        }
        return ""
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set lib_cell [lindex [get_lib_cells -quiet [[[$driver getInst] getMaster] getName]] 0]
    if {$lib_cell eq ""} {
      break
    }
    if {[get_property $lib_cell is_inverter]} {
      incr inverters
    } elseif {![get_property $lib_cell is_buffer]} {
      break
    }
    set net [net_above $net]
    if {$net eq "NULL"} {
      break
    }
  }
  return "the test enable of [$inst getName] is on [[$iterm getNet] getName], which does not come from scan_en through buffers"
}

# Why a macro clock net is off the tree, or "" when it is on it. The way up
# to a net of the tree may pass buffers, an even number of inverters and
# exactly GATES clock gates (0 or 1), each with its test enable on scan_en,
# and nothing else. The register files of the bank take one gate each pin;
# every other macro clock pin takes none. A clock port's own net counts as
# off the tree, where a pin would see the clock far ahead of the registers.
proc clock_tree_fault {net tree roots {gates 0}} {
  set inverters 0
  set passed {}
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
    if {[string match ICG* $cell]} {
      lappend passed [$inst getName]
      set fault [clock_gate_test_fault $inst]
      if {$fault ne ""} {
        return $fault
      }
    } elseif {[get_property $lib_cell is_inverter]} {
      incr inverters
    } elseif {![get_property $lib_cell is_buffer]} {
      return "[$inst getName] ($cell) on the way up is neither a buffer, an inverter nor a clock gate"
    }
    set net [net_above $net]
    if {$net eq "NULL"} {
      return "the input of [$inst getName] ($cell) is open"
    }
  }
  if {[llength $passed] != $gates} {
    set names [expr {[llength $passed] ? " ([join $passed {, }])" : ""}]
    return "it reaches [$net getName] through [llength $passed] clock gates$names, where it takes $gates"
  }
  if {$inverters % 2} {
    return "$inverters inverters below [$net getName] invert the clock"
  }
  return ""
}

# One line for each pin of ENTRIES ({instance mterm}) that is open or off the
# tree; the pins of the masters in GATED take one clock gate, the others none
proc macro_clock_faults {entries tree roots {gated {}}} {
  set faults {}
  foreach entry $entries {
    lassign $entry inst mterm
    set name [$inst getName]/[$mterm getName]
    set net [[$inst findITerm [$mterm getName]] getNet]
    if {$net eq "NULL"} {
      lappend faults "$name is open"
      continue
    }
    set gates [expr {[lsearch -exact $gated [[$inst getMaster] getName]] >= 0}]
    set fault [clock_tree_fault $net $tree $roots $gates]
    if {$fault ne ""} {
      lappend faults "$name on [$net getName] is off the tree: $fault"
    }
  }
  return $faults
}
