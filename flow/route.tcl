source [file dirname [info script]]/corners.tcl

read_db $flow_dir/cts/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7*}
set block [ord::get_db_block]

set channel [open $flow_dir/synth/dont_touch.txt r]
foreach name [split [string trim [read $channel]] "\n"] {
  if {$name ne ""} {
    set_dont_touch [get_cells $name]
  }
}
close $channel

# A run judged at global route (ROUTE_STOP=global) ends before detailed routing, with its
# results in a folder of its own.
set stop_at_global [expr {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"}]
set route_dir $flow_dir/[expr {$stop_at_global ? "global_route" : "route"}]

# Layers
# Signals on M2 to M7 with the M7 bus stripes as obstructions; the trunk of the clock
# tree, which reaches no register directly, keeps to M5 and above with double width and
# spacing.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
foreach net [$block getNets] {
  if {[regexp {^clock_(root|feed|spine|north)} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Global route
# It stops with an error where overflow is left, so no congested design reaches the
# detailed router. A run judged here keeps its routes despite overflow, so that they can
# be measured and drawn.
if {$stop_at_global} {
  global_route -congestion_report_file $route_dir/congestion.rpt -verbose -allow_congestion
} else {
  global_route -congestion_report_file $route_dir/congestion.rpt -verbose
}

# Row crossing
# Nets that cross the middle of the RAM row, by bank pitch and layer, against the free
# tracks there. The three 256-bit buses and each bank's own inputs and outputs all cross
# here.
set rams [lsort -real -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  list [$box xMin] [$box xMax] [$box yMin] [$box yMax]
}]]
set row_middle [expr {([lindex $rams 0 2] + [lindex $rams 0 3]) / 2}]
set columns {}
foreach {west east} $rams {
  lappend columns [list [lindex $west 0] [lindex $east 1]]
}
set crossing_layers {M3 M5 M7}
set used {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set seen {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {$layer ni $crossing_layers || [$box yMin] > $row_middle || [$box yMax] < $row_middle} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    for {set column 0} {$column < [llength $columns]} {incr column} {
      lassign [lindex $columns $column] x0 x1
      if {$x >= $x0 && $x < $x1 && ![dict exists $seen $column,$layer]} {
        dict set seen $column,$layer 1
        dict incr used $column,$layer
      }
    }
  }
}
set blocked_boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend blocked_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach layer [lsort -unique [lmap obstruction [[$inst getMaster] getObstructions] {[$obstruction getTechLayer] getName}]] {
    dict lappend blocked_boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# Tracks of a layer from one coordinate to another across its direction, free at a point
# along it: x0 to x1 at height y for a vertical layer, y0 to y1 at x for a horizontal one.
proc free_tracks {layer x0 x1 y} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  set grid [$block findTrackGrid $tech_layer]
  lassign [expr {$vertical ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
  set boxes [expr {[dict exists $::blocked_boxes $layer] ? [dict get $::blocked_boxes $layer] : {}}]
  set free 0
  for {set x [expr {$origin + max(0, ($x0 - $origin + $step - 1) / $step) * $step}]} {$x < $x1} {incr x $step} {
    set blocked 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {!$vertical} {
        lassign [list $by0 $bx0 $by1 $bx1] bx0 by0 bx1 by1
      }
      if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      incr free
    }
  }
  return $free
}
set report [open $route_dir/row_crossing.txt w]
puts $report [format "%-6s %-12s %s" bank x_um [join [lmap layer $crossing_layers {format "%-16s" "$layer used/free"}] ""]]
for {set column 0} {$column < [llength $columns]} {incr column} {
  lassign [lindex $columns $column] x0 x1
  set line [format "%-6d %-12s" $column [format "%.0f-%.0f" [microns $x0] [microns $x1]]]
  foreach layer $crossing_layers {
    set count [expr {[dict exists $used $column,$layer] ? [dict get $used $column,$layer] : 0}]
    append line [format "%-16s" "$count/[free_tracks $layer $x0 $x1 $row_middle]"]
  }
  puts $report $line
}
close $report

# Channel crossing
# Nets that cross each bank channel's centreline east to west, by layer, in the south strip
# and in the band of the row and its halos, against the tracks there. The crossbar, the read
# data and the member bus run along the row.
set halo_y [dbu 2.16]
set bands [list south [list [[$block getCoreArea] yMin] [expr {[lindex $rams 0 2] - $halo_y}]] \
  row [list [expr {[lindex $rams 0 2] - $halo_y}] [expr {[lindex $rams 0 3] + $halo_y}]]]
set channel_x [lmap {west east} $rams {expr {([lindex $west 1] + [lindex $east 0]) / 2}}]
set along_layers {M4 M6}
set passing {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set seen {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {$layer ni $along_layers} {
      continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set channel 0} {$channel < [llength $channel_x]} {incr channel} {
      set x [lindex $channel_x $channel]
      if {$x < [$box xMin] || $x >= [$box xMax]} {
        continue
      }
      dict for {band range} $bands {
        lassign $range y0 y1
        if {$y >= $y0 && $y < $y1 && ![dict exists $seen $channel,$band,$layer]} {
          dict set seen $channel,$band,$layer 1
          dict incr passing $channel,$band,$layer
        }
      }
    }
  }
}
set report [open $route_dir/channel_crossing.txt w]
puts $report [format "%-8s %-8s %s" channel x_um [join [concat {*}[lmap band [dict keys $bands] {lmap layer $along_layers {format "%-14s" "$band $layer"}}]] ""]]
for {set channel 0} {$channel < [llength $channel_x]} {incr channel} {
  set x [lindex $channel_x $channel]
  set line [format "%-8d %-8.2f " $channel [microns $x]]
  dict for {band range} $bands {
    foreach layer $along_layers {
      set count [expr {[dict exists $passing $channel,$band,$layer] ? [dict get $passing $channel,$band,$layer] : 0}]
      append line [format "%-14s" "$count/[free_tracks $layer {*}$range $x]"]
    }
  }
  puts $report $line
}
close $report

# Repair on global routes
# Setup at the slow corner, hold at the fast and typical ones, then the touched nets are
# routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 > $route_dir/paths_setup_global.txt
set global_figures [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

if {$stop_at_global} {
  report_checks -path_delay min -group_path_count 10 > $route_dir/paths_hold_global.txt
  write_db $route_dir/global_route.odb
  write_def $route_dir/global_route.def
  set report [open $route_dir/global_route.txt w]
  puts $report [format "%-24s %10.1f" global_wns_ps [lindex $global_figures 0]]
  puts $report [format "%-24s %10.1f" global_tns_ps [lindex $global_figures 1]]
  puts $report [format "%-24s %10.1f" global_hold_wns_ps [lindex $global_figures 2]]
  close $report
  exit
}

# Detailed route
# Eight threads for this step. A route that still has violations after the router's
# own rounds or an hour is stopped and taken as it stands, for the ECO stage to judge.
set_thread_count 8
detailed_route -output_drc $route_dir/drc.rpt -droute_time_limit 3600 -verbose 1
set_thread_count $::env(THREADS)
set violations 0
if {[file exists $route_dir/drc.rpt]} {
  set channel [open $route_dir/drc.rpt r]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}

write_db $route_dir/route.odb
write_def $route_dir/route.def

set report [open $route_dir/route.txt w]
puts $report [format "%-24s %10.1f" global_wns_ps [lindex $global_figures 0]]
puts $report [format "%-24s %10.1f" global_tns_ps [lindex $global_figures 1]]
puts $report [format "%-24s %10.1f" global_hold_wns_ps [lindex $global_figures 2]]
puts $report [format "%-24s %10d" drc_violations $violations]
close $report
