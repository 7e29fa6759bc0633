# Scan chain stitching by location

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set strip [expr {round(5.0 * [$block getDbUnitsPerMicron])}]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Drive a scan output from the end of its chain through the port's output
# buffer, which sign-off wants at every output; placement gave it one on the
# tie net that the RTL put there. That tie goes only when nothing else reads
# its net, since other constant inputs can share it.
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  set buffer "NULL"
  if {$old ne "NULL"} {
    set driver [$old getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
    }
  }
  if {$buffer eq "NULL"} {
    set label [string map {[ _ ] {}} $name]
    set tied $old
    if {$old ne "NULL"} {
      # The tie net can carry the port's name and other ports and loads. It
      # is renamed, since under the port's name its tie cell reads as a
      # second driver of the port.
      $bterm disconnect
      if {[$old getName] eq $name} {
        $old rename ${label}_tied
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${label}_buffer]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block ${label}_port]
    [$buffer findITerm Y] connect $port_net
    $bterm connect $port_net
  } else {
    set input [$buffer findITerm A]
    set tied [$input getNet]
    $input disconnect
  }
  [$buffer findITerm A] connect $net
  if {$tied ne "NULL"} {
    set loads [llength [$tied getBTerms]]
    foreach iterm [$tied getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $tied
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
if {$count < $chains} {
  error "only $count scan flops for $chains chains"
}

# SCAN_CHAIN_LENGTHS, if set, gives the lengths of all chains but the last,
# which takes the rest. Otherwise the chains are of equal length.
set ends {}
if {[info exists ::env(SCAN_CHAIN_LENGTHS)] && $::env(SCAN_CHAIN_LENGTHS) ne ""} {
  if {[llength $::env(SCAN_CHAIN_LENGTHS)] != $chains - 1} {
    error "SCAN_CHAIN_LENGTHS needs [expr {$chains - 1}] lengths"
  }
  set end 0
  foreach length $::env(SCAN_CHAIN_LENGTHS) {
    incr end $length
    lappend ends $end
  }
  if {$end >= $count} {
    error "SCAN_CHAIN_LENGTHS add up to $end, but there are only $count scan flops"
  }
  lappend ends $count
} else {
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend ends [expr {($chain + 1) * $count / $chains}]
  }
}

set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {[lindex $ends $chain] - 1}]
  set band [lrange $flops $first $last]
  set first [expr {$last + 1}]

  # Serpentine through 5 um strips
  set strips {}
  foreach entry $band {
    dict lappend strips [expr {[lindex $entry 2] / $strip}] $entry
  }
  set order {}
  set westward 1
  foreach key [lsort -integer [dict keys $strips]] {
    set row [lsort -integer -index 1 [dict get $strips $key]]
    if {$westward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set westward [expr {!$westward}]
  }

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # SDFH has only QN, so the chain inverts at every flop.
  drive_port $block "scan_out\[$chain\]" $previous
  puts "scan chain $chain: [llength $order] flops"
}

# The new scan output buffers join the supply nets
global_connect
