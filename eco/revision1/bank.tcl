# Revision 1 of the bank: pre-color 3 joins the marker's mode term and forces the red drop

# B5 registers of the marker; each output is QN
set color0_n {b5_color[0]$_DFF_P_/QN}
set color1_n {b5_color[1]$_DFF_P_/QN}
set aware_n {b5_color_aware$_DFF_P_/QN}
set red_drop_n {b5_actions[5]$_DFF_P_/QN}

set aware_loads [eco_functional_loads $aware_n]
set drop_loads [eco_functional_loads $red_drop_n]
if {[llength $aware_loads] != 2 || [llength $drop_loads] != 1} {
  error "eco: the marker's mode and red drop have loads $aware_loads and $drop_loads, not 2 and 1"
}
set slacks [eco_check_pins [concat $aware_loads $drop_loads]]

# The bank's worst path at sign-off, the token sum into the B6 token registers
eco_watch_path {u_committed_bucket.tokens_q[1]$_DFF_P_/CLK} {b6_tokens[19]$_DFF_P_/D}

# color[1] in true polarity, from the marker's own inverter, so that the
# register's net keeps its wires
set color1 ""
foreach load [eco_functional_loads $color1_n] {
  set inst [[eco_iterm $load] getInst]
  if {[string match INV* [[$inst getMaster] getName]]} {
    set color1 [$inst getName]/Y
  }
}
if {$color1 eq ""} {
  error "eco: no inverter reads $color1_n"
}

# condemned_n = !(color1 & color0), beside the marker
set color0 [eco_gate inv [list A $color0_n] [lindex $aware_loads 0] rev1_color0]
set condemned_n [eco_gate nand [list A $color1 B $color0] [lindex $aware_loads 0] rev1_condemned_n]

# Mode: aware_n & condemned_n, that is !(color_aware || color == 3)
set mode_n [eco_gate andor [list A1 $aware_n A2 $condemned_n B1 $aware_n B2 $condemned_n] \
  [lindex $aware_loads 0] rev1_mode_n]
eco_move_loads $aware_loads $mode_n $slacks [lmap gate [lrange $::eco_gates end-2 end] {lindex $gate 0}]

# condemned_n goes on one wire to the result registers, where the red drop
# becomes !(actions[5] || color == 3)
set red_drop_next_n [eco_gate andor [list A1 $red_drop_n A2 $condemned_n B1 $red_drop_n B2 $condemned_n] \
  [lindex $drop_loads 0] rev1_red_drop_n]
eco_move_loads $drop_loads $red_drop_next_n $slacks [list [lindex $::eco_gates end 0]]
