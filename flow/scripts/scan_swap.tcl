# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

set swapped 0
set gates 0
set ties {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  # The first stage of a synchronizer stays a plain flop and off the chains,
  # because its input comes from another clock or a pin and cannot be captured
  # predictably in test.
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour] &&
      ![string match *first_stage* [$inst getName]]} {
    # DFFHQN and SDFH differ in their pin lists, so the flop is rebuilt
    # under its own name rather than swapped in place.
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "no scan flop for $master_name"
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
  } elseif {[string match ICG* $master_name]} {
    set enable [$inst findITerm SE]
    set old [$enable getNet]
    $enable disconnect
    $enable connect $scan_en
    if {$old ne "NULL"} {
      lappend ties $old
    }
    incr gates
  }
}

# Unused tie cells
foreach net [lsort -unique $ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

puts "scan swap: $swapped flops, $gates clock gates on scan_en"
