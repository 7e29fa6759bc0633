# deliberate test bug: a copy of the top's database with u_bank1's short chain moved from scan chain 5 onto chain 4

read_db $::env(FAULT_DB)
set block [ord::get_db_block]

set moved u_bank1
set after u_bank2

proc pin_net {block inst pin} {
  set net [[[$block findInst $inst] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$inst/$pin is open"
  }
  return $net
}

# Everything a net drives, without its driver
proc loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    error "[$net getName] reaches a port"
  }
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

set moved_in [[$block findInst $moved] findITerm {scan_in[1]}]
set chain5_head [$moved_in getNet]
set chain5_tail [pin_net $block $moved {scan_out[1]}]
set chain4_tail [pin_net $block $after {scan_out[1]}]
set chain5_rest [loads $chain5_tail]
set chain4_rest [loads $chain4_tail]

# chain 5 skips the bank chain
move_loads $chain5_rest $chain5_head

# chain 4 passes it after its own bank chains
$moved_in disconnect
$moved_in connect $chain4_tail
move_loads $chain4_rest $chain5_tail

puts "$moved chain 1 moved from [$chain5_head getName] to follow $after chain 1 on [$chain4_tail getName]"
write_db $::env(FAULT_OUT)
