# Verilog netlist of a saved layout database, without its physical cells

read_db $::env(LAYOUT_DB)

# Tap, fill and decap cells have supply pins alone and no simulation model.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
puts "physical cells left out: [lsort $physical]"
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
