# Liberty check: the parent at one corner, with the block as a Liberty cell or flat
source [file dirname [info script]]/../flow/corners.tcl

set corner [lindex $corners 0]
set mode $::env(CHECK_MODE)
set views_dir $::env(CHECK_VIEWS)

if {$mode eq "liberty"} {
  read_lef $views_dir/askim_rre.lef
  read_liberty -corner $corner $views_dir/askim_rre_$corner.lib
} elseif {$mode eq "flat"} {
  read_verilog $views_dir/askim_rre.v
} else {
  error "CHECK_MODE is $mode, not liberty or flat"
}
read_verilog $::env(CHECK_PARENT)
link_design -hier askim_rre_parent

# The block's SPEF ends its port nets at port nodes, which the parent's flops do not reach.
# The same nets are read again at the parent's level from CHECK_PORT_SPEF, with each port
# node moved onto its parent flop's pin, so that port wires are timed as in the view.
if {$mode eq "flat"} {
  read_spef -path u_block $views_dir/askim_rre_$corner.spef
  read_spef $::env(CHECK_PORT_SPEF)
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Every port bit is timed at its parent flop: an input at the launch flop's output, which
# drives that bit alone, and an output at the capture flop's data pin.
report_parasitic_annotation

set properties {slack_max_rise slack_max_fall arrival_max_rise arrival_max_fall
                slack_min_rise slack_min_fall arrival_min_rise arrival_min_fall}
set ports [open $::env(CHECK_PORTS) r]
set out [open $::env(CHECK_OUT) w]
puts $out "timing $mode corner $corner properties [join $properties ,]"
set count 0
while {[gets $ports line] >= 0} {
  lassign $line direction bit
  set flat [string map {[ _ ] ""} $bit]
  if {$direction eq "input"} {
    set pin [get_pins launch_$flat/QN]
  } else {
    set pin [get_pins capture_$flat/D]
  }
  set values [lmap property $properties {get_property $pin $property}]
  puts $out "$direction $bit [join $values { }]"
  incr count
}
close $ports
puts $out "end $count"
close $out
puts "timed $count port bits in $::env(CHECK_OUT)"
