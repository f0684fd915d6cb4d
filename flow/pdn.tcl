source [file dirname [info script]]/platform.tcl

read_db $flow_dir/scan/scan.odb
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Bank channel centrelines, from the RAM row
set rams [lsort -real -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]] [$inst getOrient]
}]]
set channel_centres {}
foreach {west east} $rams {
  lassign $west west_x0 west_x1 west_orient
  lassign $east east_x0 east_x1 east_orient
  if {$west_orient ne "MY" || $east_orient ne "R0"} {
    error "RAM pair at $west_x0 is $west_orient and $east_orient, not MY and R0"
  }
  lappend channel_centres [expr {($west_x1 + $east_x0) / 2}]
}
set bank_pitch [expr {[lindex $channel_centres 1] - [lindex $channel_centres 0]}]
set core_x0 [microns [[$block getCoreArea] xMin]]

# Core grid
# M1 and M2 rails under an M8 and M9 mesh, with nothing on M4 to M7 over the cells. The
# channel rows are islands between RAMs, so each channel gets M9 pairs of its own: one on
# its centreline and two on either side, 7.2 and 14.4 um out, the outer ones just clear of
# the M7 bus stripes (17.0 um from the centreline), which no via stack down to the rails
# may cross. Under a stripe a rail then runs 23 um between stacks. With three pairs
# (0 and 11.5 um out) our estimate at the kit's resistances read 3.2% of drop in the south
# strip under the stripes; with five, 2.3%.
# The stacks pass M6 to M9, whose cuts need the wider pitch, and keep to four columns of
# cuts so that they take few of the vertical tracks below.
# At eight banks (D8) the bank pitch is 48.06 um and the stripes come within 14.8 um of the
# centreline, so the pairs are narrower and closer: 1.2 um straps, 6.2 and 12.0 um out. Pairs of
# 1.6 um straps 6.0 um apart lost most of their VDD straps in the grid builder, which reported
# nothing, and three pairs of them (0 and 12.0 um out) read 3.0% on VDD in our estimate (d8-r1).
# At 6.0 um out the 1.2 um straps left a few tenths of a micrometre of rows beside the completion
# queue RAM's halo, where 62 stacks were dropped.
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "a0"}]
set m9_width [dict get {a0 1.6 d8 1.2} $variant]
set m9_spacing $m9_width
set m9_pair_offsets [dict get {a0 {-14.4 -7.2 0.0 7.2 14.4} d8 {-12.0 -6.2 0.0 6.2 12.0}} $variant]

# M8 runs along the rails, so an M8 strap over a rail would stop that rail's stack. The M8
# straps are thin and lie mid-row between the rails, one every two rows, VDD and VSS in
# turn, which gives about as much M8 as wide straps at a wide pitch would.
# A stripe's offset places its centre line. Placed by its edge, each strap came within
# 15 nm of the M8 pad of the next stack, which broke M8 spacing and V8 cut spacing at
# every crossing; mid-row it keeps 55 nm to both.
set row_height 0.27
set m8_width 0.08
define_pdn_grid -name core -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {2 * $row_height - $m8_width}] -pitch [expr {4 * $row_height}] -offset [expr {$row_height / 2}]
foreach pair_offset $m9_pair_offsets {
  set offset [expr {[lindex $channel_centres 0] + $pair_offset - $core_x0 - $m9_width / 2 - $m9_spacing / 2}]
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $bank_pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# RAM grids
# The RAMs' M4 supply pins are strapped up by M5 over the macro and joined to M8. The M5
# straps lie within 5 um of the RAM's pin edge, clear of the M7 bus stripes over the RAM
# backs that their via stacks must not enter. At an offset of 11.52 um in the mirrored
# RAMs the first VDD strap touched a stripe, and all 390 of its vias to M8 were dropped.
define_pdn_grid -macro -name ram_pins_east -cells fakeram_256x128 -orient MY -starts_with POWER
add_pdn_stripe -grid ram_pins_east -layer M5 -width 0.216 -spacing 0.744 -pitch 1.92 -offset 12.0 -number_of_straps 2
add_pdn_connect -grid ram_pins_east -layers {M4 M5}
add_pdn_connect -grid ram_pins_east -layers {M5 M8} -cut_pitch 0.078

define_pdn_grid -macro -name ram_pins_west -cells fakeram_256x128 -orient R0 -starts_with POWER
add_pdn_stripe -grid ram_pins_west -layer M5 -width 0.216 -spacing 0.744 -pitch 1.92 -offset 1.44 -number_of_straps 2
add_pdn_connect -grid ram_pins_west -layers {M4 M5}
add_pdn_connect -grid ram_pins_west -layers {M5 M8} -cut_pitch 0.078

define_pdn_grid -macro -name queue -cells fakeregfile_128x64 -starts_with POWER
add_pdn_stripe -grid queue -layer M5 -width 0.216 -spacing 0.744 -pitch 1.92 -offset 1.44 -number_of_straps 3
add_pdn_connect -grid queue -layers {M4 M5}
add_pdn_connect -grid queue -layers {M5 M8} -cut_pitch 0.078

file delete $flow_dir/pdn/failed_vias.rpt
pdngen -failed_via_report $flow_dir/pdn/failed_vias.rpt

# A via that the grid builder drops is only reported, so the stage stops on any.
if {[file exists $flow_dir/pdn/failed_vias.rpt] && [file size $flow_dir/pdn/failed_vias.rpt] > 0} {
  error "the grid builder dropped vias, see $flow_dir/pdn/failed_vias.rpt"
}

# Rail ties under the bus stripes
# No via stack may cross a stripe, so the rails under one run 23 um between stacks, and a
# few clock buffers side by side on one rail there dropped 18 mV. M3 ties every 2.7 um,
# VDD and VSS in turn, join each rail under a stripe to the rails of its net above and
# below, which share the load. They take one M3 track in 75.
set tie_pitch 2.7
set m3_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M3]]
lassign [$m3_grid getGridPatternX 0] m3_origin m3_count m3_step
set via23 [[ord::get_db_tech] findVia VIA23]
set core [$block getCoreArea]
set ram_boxes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  $inst getBBox
}]
set strips {}
set ram_y0 [tcl::mathfunc::min {*}[lmap box $ram_boxes {$box yMin}]]
set ram_y1 [tcl::mathfunc::max {*}[lmap box $ram_boxes {$box yMax}]]
lappend strips [list [$core yMin] [expr {$ram_y0 - [dbu 2.16]}]] [list [expr {$ram_y1 + [dbu 2.16]}] [$core yMax]]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set ties($net_name) [odb::dbSWire_create $net ROUTED]
  set rails($net_name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M2" && [$box getDX] > [$box getDY]} {
        lappend rails($net_name) [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      }
    }
  }
}
set tie_count 0
foreach obstruction [$block getObstructions] {
  set stripe [$obstruction getBBox]
  if {[[$stripe getTechLayer] getName] ne "M7"} {
    continue
  }
  set index 0
  for {set x [expr {[$stripe xMin] + [dbu 1.35]}]} {$x < [$stripe xMax] - [dbu 1.0]} {set x [expr {$x + [dbu $tie_pitch]}]} {
    set x [expr {$m3_origin + round(double($x - $m3_origin) / $m3_step) * $m3_step}]
    set net_name [lindex {VDD VSS} [expr {$index % 2}]]
    incr index
    foreach strip $strips {
      lassign $strip y0 y1
      set ys [lsort -integer [lmap rail $rails($net_name) {
        lassign $rail y x0 x1
        if {$y < $y0 || $y > $y1 || $x < $x0 || $x > $x1} continue
        set y
      }]]
      if {[llength $ys] < 2} {
        continue
      }
      odb::dbSBox_create $ties($net_name) [[ord::get_db_tech] findLayer M3] [expr {$x - [dbu 0.009]}] [expr {[lindex $ys 0] - [dbu 0.014]}] \
        [expr {$x + [dbu 0.009]}] [expr {[lindex $ys end] + [dbu 0.014]}] STRIPE
      foreach y $ys {
        odb::dbSBox_create $ties($net_name) $via23 $x $y STRIPE
      }
      incr tie_count
    }
  }
}
puts "rail ties: $tie_count"

# Every cell and macro must reach the grid.
check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/pdn/pdn.odb
write_def $flow_dir/pdn/pdn.def
