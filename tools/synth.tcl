# Synthesis of one level, run as: gatesyn tools/synth.tcl
# The make include passes every setting in the environment (SYNTH_*).

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# Sources
read_rtl -top $top {*}$::env(SYNTH_SOURCES)

# Settings
# Registers keep their names and stored polarity, so that scan stitching,
# the equivalence check and the sign-off register checks find them again.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# Constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/hints

# Results
write_netlist $out/$top.v
write_hints $out/hints
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
