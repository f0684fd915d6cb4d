# Port budgets against sign-off's reference register
# The functional SDC counts the port budgets from the register nearest the mean clock
# arrival. Sign-off times one corner at a time and takes that corner's nearest register;
# the flow loads three corners, where at_mean_arrival takes the register least far from the
# mean at all of them. In D8F that register lay 30 ps early at SS, and the flow read 32 ps
# more setup slack at the ports than sign-off. A variant with PORT_REFERENCE_CORNER set
# (LAYOUT_SETTINGS in flow/flow.mk) has its SDC take the register that sign-off takes at
# that corner instead: sourced by corners.tcl, and called by that SDC only.
if {[info exists ::env(PORT_REFERENCE_CORNER)]} {
  set ::port_reference_corner $::env(PORT_REFERENCE_CORNER)
}

# The words '-clock CLOCK -reference_pin PIN' for the register nearest the mean arrival at
# CORNER alone. Before the tree, and in a session of one corner, where the two picks agree,
# at_mean_arrival gives them.
proc port_reference_at {clock corner} {
  set found [::clock_arrival::sinks $clock]
  if {[dict size $found] < 2} {
    return [at_mean_arrival $clock]
  }
  if {![dict exists $found $corner]} {
    error "port_reference_at: no corner $corner among [dict keys $found]"
  }
  set pins [dict get $found $corner]
  set mean [::clock_arrival::mean $pins]
  set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin $time }]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap name pin time
  puts [format "port reference at %s: %s, %.1f ps from the mean of %d registers" $corner $name $gap [dict size $pins]]
  return [list -clock $clock -reference_pin $pin]
}
