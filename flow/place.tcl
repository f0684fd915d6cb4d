source [file dirname [info script]]/platform.tcl

read_db $flow_dir/pdn/pdn.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7*}
set block [ord::get_db_block]

# The clock gates and the ECO tie hooks stay as synthesis wrote them.
set channel [open $flow_dir/synth/dont_touch.txt r]
set kept [lmap name [split [string trim [read $channel]] "\n"] { if {$name eq ""} continue; set name }]
close $channel
foreach name $kept {
  set_dont_touch [get_cells $name]
  set inst [$block findInst $name]
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    set_dont_touch [get_nets [[[$inst findITerm L] getNet] getName]]
  }
}

# Utilization at the start of placement, taps aside
proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}
set core_area [expr {[microns [[$block getCoreArea] dx]] * [microns [[$block getCoreArea] dy]]}]
set start_utilization [expr {100.0 * [area_of [$block getInsts]] / $core_area}]

# Global placement
# The cells take about a quarter of the free area. A target density near 1.5 times that
# spreads each bank's logic to its own channel instead of gathering it at the middle.
global_placement -timing_driven -density 0.35

# Spares, then the scan chains through every scan flop, spares included
source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/scan_stitch.tcl

# Legalize, then repair at the slow corner
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
global_connect
check_placement

# Results
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 > $flow_dir/place/paths.txt
set report [open $flow_dir/place/place.txt w]
puts $report [format "%-24s %10.1f" wns_ps [worst_slack -max]]
puts $report [format "%-24s %10.1f" tns_ps [total_negative_slack -max]]
puts $report [format "%-24s %10.2f" start_utilization_pct $start_utilization]
puts $report [format "%-24s %10.2f" placed_utilization_pct [expr {100.0 * [area_of [$block getInsts]] / $core_area}]]
foreach {name value} $spare_report {
  puts $report [format "%-24s %10s" $name $value]
}
puts $report [format "%-24s %10d" scan_flops $flop_count]
puts $report [format "%-24s %10s" chain_lengths [join $chain_lengths ,]]
close $report

write_db $flow_dir/place/place.odb
write_def $flow_dir/place/place.def
write_verilog $flow_dir/place/askim_rre.v

# Functional view for the equivalence check: the RTL ties the scan outputs low, so they
# are left out of both sides.
set scan_outputs [lmap bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set bterm
}]
foreach bterm $scan_outputs {
  odb::dbBTerm_destroy $bterm
}
write_verilog $flow_dir/place/askim_rre_functional.v
