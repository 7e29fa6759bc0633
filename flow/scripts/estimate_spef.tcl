# Netlist and placement-estimated parasitics of a saved stage, for flat timing before routing

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
# The estimate leaves out nets held constant, so the scan_en tree, which
# shift mode times, would have no parasitics: the case goes for the estimate.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
write_verilog $::env(NETLIST_OUT)
