# deliberate test bug: a copy of a database with one macro clock pin open or moved onto the clock port's net

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
lassign [split $::env(FAULT_PIN) /] name pin
set iterm [[$block findInst $name] findITerm $pin]
set net [$iterm getNet]
$iterm disconnect
if {$::env(FAULT_KIND) eq "port"} {
  $iterm connect [[$block findBTerm $::env(FAULT_PORT)] getNet]
  puts "$::env(FAULT_PIN) moved from [$net getName] onto $::env(FAULT_PORT)"
} else {
  puts "$::env(FAULT_PIN) taken off [$net getName]"
}
write_db $::env(FAULT_OUT)
