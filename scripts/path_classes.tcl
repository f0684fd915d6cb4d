# Setup paths of a routed layout at one corner, for scripts/path_classes.py
source [file dirname [info script]]/../flow/corners.tcl

set layout_dir $::env(PATH_LAYOUT)
set out_dir $::env(PATH_OUT)
set window $::env(PATH_WINDOW_PS)

read_db $layout_dir/askim_rre.odb
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $layout_dir/askim_rre.spef

# Every endpoint within the window, its worst path with input pins, so that wire and cell
# delays can be told apart
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $window \
  -fields {input_pin} -format json > $out_dir/paths.json

set report [open $out_dir/summary.txt w]
puts $report [format "%-24s %s" layout [file normalize $layout_dir]]
puts $report [format "%-24s %s" sdc $::env(PATH_SDC)]
puts $report [format "%-24s %s" corners $corners]
puts $report [format "%-24s %10.1f" setup_wns_ps [worst_slack -max]]
puts $report [format "%-24s %10.1f" setup_tns_ps [total_negative_slack -max]]
puts $report [format "%-24s %10.1f" hold_wns_ps [worst_slack -min]]
foreach limit [list 0 $window] {
  puts $report [format "%-24s %10d" endpoints_below_${limit}_ps \
    [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]]]
}
close $report
