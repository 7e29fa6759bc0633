# Verilog netlist of a saved layout database, without tap, fill and decap cells

read_db $::env(LAYOUT_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
