# Bad view for the Liberty check: the block's timing model written by OpenROAD's timer from
# the functional SDC with its set_driving_cell lines, read on the layout's DEF. This timer
# counts the port drivers, the clock's included, into the model's arcs; the router's does not.
source [file dirname [info script]]/../flow/corners.tcl

set corner [lindex $corners 0]
read_def $::env(BAD_LAYOUT)/askim_rre.def
set ::clock_tree_built 1
read_sdc $::env(BAD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BAD_LAYOUT)/askim_rre.spef
write_timing_model -library_name askim_rre_$corner -cell_name askim_rre $::env(BAD_VIEWS)/askim_rre_$corner.lib
