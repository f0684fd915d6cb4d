# Clock insertion delay of one corner (CORNERS) on a final layout: CHECK_DESIGN (.odb),
# CHECK_SPEF and CHECK_SDC. The rows go to CHECK_OUT, which is written only when every
# figure could be read.
source [file dirname [info script]]/../flow/corners.tcl
source [file dirname [info script]]/../flow/clock_report.tcl

# target
set spread_max 40.0
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  puts "FAIL input: one corner a session, not $corners"
  exit 1
}
foreach file [list $::env(CHECK_DESIGN) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
  if {![file readable $file]} {
    puts "FAIL input: $file cannot be read"
    exit 1
  }
}

# Layout and timing
read_db $::env(CHECK_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
set block [ord::get_db_block]

# Early and late arrival of the rising clock edge at a pin
proc rising_arrival {iterm} {
  global corner
  set pin [timer_pin $iterm]
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] at $corner"
  }
  return [list $early $late]
}

# Clock pins of each set
set register_pins {}
set macro_pins {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    lappend register_pins [clock_iterm $inst]
  } elseif {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend macro_pins $iterm
      }
    }
  }
}
set port_pins [lmap inst [port_registers] {clock_iterm $inst}]

set rows [list [format "%-16s %6s %9s %9s %9s %9s %9s %9s %9s %9s %9s" $corner pins \
  early_min early_mean early_max late_min late_mean late_max middle_min middle_mean middle_max]]
set arrivals {}
set unread 0
foreach {set pins} [list registers $register_pins port_registers $port_pins macro_clocks $macro_pins] {
  if {[llength $pins] == 0 || "" in $pins} {
    puts "FAIL $set: no clock pin found at $corner"
    incr unread
    continue
  }
  set early {}
  set late {}
  foreach iterm $pins {
    if {[catch {rising_arrival $iterm} arrival]} {
      puts "FAIL $set: $arrival"
      incr unread
      break
    }
    lappend early [lindex $arrival 0]
    lappend late [lindex $arrival 1]
  }
  if {[llength $late] != [llength $pins]} {
    continue
  }
  set middles [lmap first $early second $late {expr {($first + $second) / 2}}]
  dict set arrivals $set $middles
  set figures {}
  foreach times [list $early $late $middles] {
    lappend figures [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]
  }
  lappend rows [format "%-16s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $set [llength $pins] {*}$figures]
}

if {$unread} {
  exit 1
}

# Port registers around their mean, each at the middle of its early and late arrival
set middles [dict get $arrivals port_registers]
set middle [mean $middles]
set spread 0.0
foreach time $middles iterm $port_pins {
  if {abs($time - $middle) >= $spread} {
    set spread [expr {abs($time - $middle)}]
    set farthest [string map {\\ ""} [[$iterm getInst] getName]]
  }
}
set text [format "%.1f ps around their mean of %.1f ps (at most %.1f), farthest %s" $spread $middle $spread_max $farthest]
lappend rows "port_registers spread: $text"

set out [open $::env(CHECK_OUT) w]
puts $out [join $rows "\n"]
close $out

if {$spread > $spread_max} {
  puts "FAIL spread $corner: $text"
  exit 1
}
puts "PASS spread $corner: $text"
