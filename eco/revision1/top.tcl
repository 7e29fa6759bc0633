# Revision 1 of the top: STATUS[4] reads 1 wherever STATUS[0] reads initialization done

# Bit 0 of the port's read data loads reset & (status_read ? init_done : core data)
# through an AO32 whose A1 is the released reset and A2 the status read. Bit 4
# keeps its data input and gets reset & status_read ORed in.
set bit0_data [[eco_pin_net {u_mgmt_port.mgmt_rdata[0]$_DFFE_PP_/D}] getFirstOutput]
set bit0_gate [[$bit0_data getInst] getName]
if {[[[$bit0_data getInst] getMaster] getName] ni {AO32x1_ASAP7_75t_R AO32x2_ASAP7_75t_R}} {
  error "eco: bit 0 of the read data comes from $bit0_gate, not an AO32"
}
set reset_released $bit0_gate/A1
set status_read $bit0_gate/A2

set bit4_load {u_mgmt_port.mgmt_rdata[4]$_DFFE_PP_/D}
set slacks [eco_check_pins [list $bit4_load]]
set bit4_data [[eco_pin_net $bit4_load] getName]
set bit4_next [eco_gate andor [list A1 $status_read A2 $reset_released B1 $bit4_data B2 $bit4_data] \
  $bit4_load rev1_status_revision]
eco_move_loads [list $bit4_load] $bit4_next $slacks [list [lindex $::eco_gates end 0]]
