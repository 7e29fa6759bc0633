# Netlist of a saved stage for the equivalence check
#
# Tap, fill and decap cells are left out. The scan outputs are taken off,
# since the RTL ties them low and the check holds scan_en low.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
