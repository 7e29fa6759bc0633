# deliberate test bug: a copy of a database with one macro clock pin open, moved onto the clock
# port's net, or moved onto the ungated net that feeds its clock gate

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
lassign [split $::env(FAULT_PIN) /] name pin
set iterm [[$block findInst $name] findITerm $pin]
set net [$iterm getNet]
switch $::env(FAULT_KIND) {
  port {
    $iterm disconnect
    $iterm connect [[$block findBTerm $::env(FAULT_PORT)] getNet]
    puts "$::env(FAULT_PIN) moved from [$net getName] onto $::env(FAULT_PORT)"
  }
  ungated {
    set gate [[$net getFirstOutput] getInst]
    set ungated [[$gate findITerm CLK] getNet]
    $iterm disconnect
    $iterm connect $ungated
    puts "$::env(FAULT_PIN) moved from [$net getName] onto [$ungated getName], the clock input of [$gate getName]"
  }
  default {
    $iterm disconnect
    puts "$::env(FAULT_PIN) taken off [$net getName]"
  }
}
write_db $::env(FAULT_OUT)
