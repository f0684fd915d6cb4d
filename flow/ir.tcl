# Static IR drop estimate of the grid, fed at the bump pattern, at the typical corner.
# IR_DESIGN is the database; the results and the bump list go to $FLOW_DIR/ir.
set ::env(CORNERS) tt
source [file dirname [info script]]/corners.tcl

read_db $::env(IR_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set ir_dir $flow_dir/ir
file mkdir $ir_dir

# Sheet resistance in ohms a square and via resistance in ohms a cut, as the kit gives
# them. The platform's RC figures, which our first estimates used, read about half the drop
# that sign-off found.
set sheet_ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
dict for {layer ohms} $sheet_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Power
# Cells switch at a tenth of the clock rate, which gives about the cell power of the
# sign-off workload (44 mW), and the macros take the specification's fixed power.
set_power_activity -global -activity 0.1
set_power_activity -input -activity 0.1
set macro_power {fakeram_256x128 1.5e-3 fakeregfile_128x64 0.5e-3}
if {[info exists ::env(IR_MACRO_POWER)]} {
  set macro_power $::env(IR_MACRO_POWER)
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
report_power > $ir_dir/power.txt

# Power of each instance from a table (instance, cell, internal, switching, leakage and total
# watts, one header line), such as sign-off's power report of the workload run. It replaces the
# activity and macro figures above, to compare the two estimates' inputs.
if {[info exists ::env(IR_INSTANCE_POWER)]} {
  set table [open $::env(IR_INSTANCE_POWER)]
  gets $table
  set count 0
  while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    set watts [lindex $fields 5]
    set inst [$block findInst [lindex $fields 0]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [lindex $fields 0]]]
    }
    if {$watts == 0} {
      continue
    }
    if {$inst eq "NULL"} {
      error "[lindex $fields 0] of $::env(IR_INSTANCE_POWER) is not in the design"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    incr count
  }
  close $table
  puts "instance power from $::env(IR_INSTANCE_POWER): $count instances"
}

# Bumps
# Each rail is fed by bumps of 16 um at about 50 um pitch: a column over every bank
# channel's centre pair of M9 straps and rows every 50 um, the VSS rows halfway between
# the VDD rows and both a quarter pitch in from the core's edges. A bump lands on the
# strap of its rail nearest its centre.
set bump_size 16.0
set bump_pitch 50.0
set core [$block getCoreArea]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set rams [lsort -real -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]
}]]
set channel_x {}
foreach {west east} $rams {
  lappend channel_x [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
}
# D8C sits in A0's slot and takes A0's bumps, over A0's channel centrelines.
if {[info exists ::env(VARIANT)] && $::env(VARIANT) eq "d8c"} {
  source [file dirname [info script]]/a0_slot.tcl
  set channel_x $a0_bump_columns
}

proc strap_centres {net_name} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centres [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  return [lsort -real -unique $centres]
}

set points {}
foreach {net first_row} [list VDD [expr {$bump_pitch / 4}] VSS [expr {3 * $bump_pitch / 4}]] {
  set straps [strap_centres $net]
  set channel [open $ir_dir/bumps_$net.csv w]
  for {set y [expr {$core_y0 + $first_row}]} {$y < $core_y1} {set y [expr {$y + $bump_pitch}]} {
    foreach x $channel_x {
      set strap [lindex [lsort -real -index 1 [lmap strap $straps {list $strap [expr {abs($strap - $x)}]}]] 0 0]
      # A bump of 16 um joins every strap of its rail under it. With IR_BUMP_POINTS, it is
      # only the points along its one strap that the sign-off configuration lists, each a
      # source of that size in um.
      if {![info exists ::env(IR_BUMP_POINTS)]} {
        puts $channel [format "%.3f, %.3f, %.1f, %.2f" $strap $y $bump_size [expr {$net eq "VDD" ? 0.7 : 0.0}]]
      }
      for {set offset [expr {-$bump_size / 2}]} {$offset <= $bump_size / 2} {set offset [expr {$offset + $bump_size / 4}]} {
        set point_y [expr {min(max($y + $offset, $core_y0), $core_y1)}]
        dict lappend points $net [format {["M9", %.3f, %.3f]} $strap $point_y]
        if {[info exists ::env(IR_BUMP_POINTS)]} {
          puts $channel [format "%.3f, %.3f, %.1f, %.2f" $strap $point_y $::env(IR_BUMP_POINTS) [expr {$net eq "VDD" ? 0.7 : 0.0}]]
        }
      }
    }
  }
  close $channel
}
set channel [open $ir_dir/sources.toml w]
dict for {net list} $points {
  puts $channel "sources.$net = \[[join $list {, }]\]"
}
close $channel

# Drop
set report [open $ir_dir/ir.txt w]
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
  with_output_to_variable text {
    analyze_power_grid -net $net -vsrc $ir_dir/bumps_$net.csv -voltage_file $ir_dir/voltage_$net.csv -error_file $ir_dir/errors_$net.txt
  }
  puts $text
  puts $report "$net:"
  puts $report $text
}
close $report
