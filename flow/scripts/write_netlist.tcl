# Netlist of a saved stage for the equivalence check

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# The RTL ties the scan outputs low, so they are left out of the check.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
