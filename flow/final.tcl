source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_report.tcl

read_db $flow_dir/eco/eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Fill every gap in the rows. Plain fillers carry only the rails, so the routed wires
# stay clear of them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_db $flow_dir/final/askim_rre.odb
write_def $flow_dir/final/askim_rre.def
write_verilog $flow_dir/final/askim_rre.v

# Parasitics and timing of the final layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final/askim_rre.spef
read_spef $flow_dir/final/askim_rre.spef
report_checks -path_delay max -group_path_count 20 > $flow_dir/final/paths_setup.txt
report_checks -path_delay min -group_path_count 20 > $flow_dir/final/paths_hold.txt
report_clock_latency > $flow_dir/final/latency.txt
write_clock_figures $flow_dir/final/clock.txt

# Cell figures: standard cells without fill and taps, the SLVT share, and the area of
# cells, taps and macros over the core
set cells 0
set slvt 0
set area 0.0
set occupied 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set occupied [expr {$occupied + ([$master getType] eq "CORE_SPACER" ? 0 : [microns [$master getWidth]] * [microns [$master getHeight]])}]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set report [open $flow_dir/final/final.txt w]
foreach scene {ss tt ff} {
  puts $report [format "%-24s %10.1f" setup_wns_${scene}_ps [worst_slack -max -scene $scene]]
  puts $report [format "%-24s %10.1f" setup_tns_${scene}_ps [total_negative_slack -max -scene $scene]]
  puts $report [format "%-24s %10.1f" hold_wns_${scene}_ps [worst_slack -min -scene $scene]]
  puts $report [format "%-24s %10.1f" hold_tns_${scene}_ps [total_negative_slack -min -scene $scene]]
}
puts $report [format "%-24s %10d" standard_cells $cells]
puts $report [format "%-24s %10.1f" slvt_share_pct [expr {100.0 * $slvt / $cells}]]
puts $report [format "%-24s %10.1f" cell_area_um2 $area]
puts $report [format "%-24s %10.1f" utilization_pct [expr {100.0 * $occupied / ([microns [$core dx]] * [microns [$core dy]])}]]
close $report
