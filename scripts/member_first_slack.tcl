# Setup slack that the respin's member_first will have: the tie's net is driven instead from
# a port with a register's clock-to-output delay, and every gate that it reaches through
# inverters and buffers is timed. Needs CHECK_DESIGN (a placed or routed database) and
# CHECK_SDC. Passes at 150 ps or more.
source [file dirname [info script]]/../flow/platform.tcl
read_db $::env(CHECK_DESIGN)
read_sdc $::env(CHECK_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set required_ps 150.0
set clock_to_output_ps 70.0
set block [ord::get_db_block]
set tie [$block findInst u_member_first.u_cell]
if {$tie eq "NULL"} {
  puts "FAIL member_first: the tie cell u_member_first.u_cell is missing"
  exit 1
}
set net [[$tie findITerm L] getNet]

# the tie's net, driven as a register would drive it
unset_dont_touch [get_cells u_member_first.u_cell]
unset_dont_touch [get_nets [$net getName]]
[$tie findITerm L] disconnect
set probe [odb::dbBTerm_create $net member_first_probe]
$probe setIoType INPUT
set_input_delay $clock_to_output_ps -clock clk [get_ports member_first_probe]

# gates behind inverters and buffers
set frontier [list $net]
set gates {}
while {[llength $frontier]} {
  set next {}
  foreach fanout_net $frontier {
    foreach iterm [$fanout_net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} {
          continue
        }
        if {[regexp {^(INV|BUF)} $master]} {
          lappend next [$output getNet]
        } else {
          lappend gates "[$inst getName]/[[$output getMTerm] getName]"
        }
      }
    }
  }
  set frontier $next
}
if {![llength $gates]} {
  puts "FAIL member_first: the tie drives no gate"
  exit 1
}

set worst ""
foreach pin $gates {
  foreach path [find_timing_paths -through [get_pins $pin] -path_delay max] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
  }
}
if {$worst eq ""} {
  puts "FAIL member_first: no timed path through [llength $gates] gates"
  exit 1
}
report_checks -through [get_pins $worst_pin] -path_delay max -digits 1
set verdict [expr {$worst >= $required_ps ? "PASS" : "FAIL"}]
puts [format "%s member_first: worst setup slack %.1f ps through %d gates (at least %.0f)" \
  $verdict $worst [llength $gates] $required_ps]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
