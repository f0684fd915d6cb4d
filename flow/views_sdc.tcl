# Constraints of one mode (VIEWS_SDC) as read on the final layout, written out with the
# port budgets resolved against this layout's clock tree. The slow corner is loaded alone.
source [file dirname [info script]]/corners.tcl

set layout_dir $::env(VIEWS_LAYOUT)
read_db $layout_dir/askim_rre.odb

# The parasitics come first, so that at_mean_arrival picks its reference pins on the
# extracted clock tree, as sign-off does.
read_spef $layout_dir/askim_rre.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_sdc $::env(VIEWS_OUT)
