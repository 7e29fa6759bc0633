# Hand-off constraints read on their own, with the hand-off netlist, views and parasitics

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)

puts "reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "read $::env(CHECK_SDC)"

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
