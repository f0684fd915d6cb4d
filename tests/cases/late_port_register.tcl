# Bad input for the clock insertion check: the first port register by name hangs behind a
# chain of six added clock buffers, which puts it well over 30 ps behind the other port
# registers at SS.
source [file dirname [info script]]/../../flow/clock_report.tcl

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

set registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [port_registers]]
set register [lindex $registers 0]
set clock_pin [clock_iterm $register]
set net [$clock_pin getNet]
set place [$register getLocation]
$clock_pin disconnect

# The added nets have no parasitics in the layout's SPEF, so each buffer drives its pin load alone.
for {set index 0} {$index < 6} {incr index} {
  set inst [odb::dbInst_create $block $buffer late_clock_buffer_$index]
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$index]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
}
$clock_pin connect $net

puts "moved [string map {\\ ""} [$register getName]] behind 6 clock buffers"
write_db $::env(CASE_OUT)
