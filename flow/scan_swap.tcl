source [file dirname [info script]]/platform.tcl

read_db $flow_dir/floorplan/floorplan.odb
set block [ord::get_db_block]

# Every plain rising-edge flop becomes its scan twin: D, CLK and QN keep their nets, SE
# goes to scan_en and SI stays open for the stitch after global placement. The reset
# synchroniser's flops have an asynchronous reset, which no scan flop has, so they stay.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend kept "[$inst getName] [$master getName]"
    }
    continue
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

set report [open $flow_dir/scan/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "not scanned [llength $kept]"
foreach line $kept {
  puts $report "  $line"
}
close $report

write_db $flow_dir/scan/scan.odb
