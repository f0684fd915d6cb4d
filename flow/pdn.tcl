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
if {$variant eq "d8c"} {
  # D8C keeps A0's M9 straps, which are its supply pins and carry A0's bumps: five pairs
  # of 1.6 um straps around each of A0's six channel centrelines, all clear of the stripes.
  source [file dirname [info script]]/a0_slot.tcl
  set m9_width $a0_m9_width
  set m9_pair_offsets $a0_m9_pair_offsets
  set channel_centres $a0_bump_columns
  set bank_pitch [expr {[lindex $a0_bump_columns 1] - [lindex $a0_bump_columns 0]}]
} else {
  set m9_width [dict get {a0 1.6 d8 1.2} $variant]
  set m9_pair_offsets [dict get {a0 {-14.4 -7.2 0.0 7.2 14.4} d8 {-12.0 -6.2 0.0 6.2 12.0}} $variant]
}
set m9_spacing $m9_width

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
# D8C: channels under the stripes
# Half of D8C's channels lie under A0's M7 stripes, where no stack may reach the rails from
# M8, so their rows get a VDD and a VSS strap on M5 each, joined to every rail below and fed
# by M6 bridges from the nearest RAM strap clear of the stripe (below, after the grid).
set ram_boxes_by_x [lsort -real -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]] [$inst getOrient] [$inst getName]
}]]
set macro_halo_x 1.08
set fed_channels {}
if {$variant eq "d8c"} {
  set m5_strap_width 0.12
  set m5_strap_spacing 0.6
  foreach {west east} $ram_boxes_by_x {
    set rows_x0 [expr {[lindex $west 1] + $macro_halo_x}]
    set rows_x1 [expr {[lindex $east 0] - $macro_halo_x}]
    # the M9 straps over these rows outside the stripes, for each net
    set reached {}
    foreach centre $channel_centres {
      foreach pair_offset $m9_pair_offsets {
        set vdd_x0 [expr {$centre + $pair_offset - $m9_width / 2 - $m9_spacing / 2 - $m9_width / 2}]
        foreach net {VDD VSS} x0 [list $vdd_x0 [expr {$vdd_x0 + $m9_width + $m9_spacing}]] {
          if {min($rows_x1, $x0 + $m9_width) - max($rows_x0, $x0) >= 0.6} {
            dict set reached $net 1
          }
        }
      }
    }
    if {[dict size $reached] == 2} {
      continue
    }
    # strap centres on M5 tracks, which lie at 0.012 + k * 0.048 um; an offset places the
    # first strap's centre line
    set middle [expr {($rows_x0 + $rows_x1) / 2}]
    set vdd_x [expr {0.012 + round(($middle - ($m5_strap_width + $m5_strap_spacing) / 2 - 0.012) / 0.048) * 0.048}]
    set vss_x [expr {$vdd_x + $m5_strap_width + $m5_strap_spacing}]
    lappend fed_channels [list $rows_x0 $rows_x1 $vdd_x $vss_x]
    add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch 40.0 \
      -offset [expr {$vdd_x - $core_x0}] -number_of_straps 1
  }
  if {[llength $fed_channels]} {
    add_pdn_connect -grid core -layers {M2 M5}
  }
  puts "channels fed by M6 bridges: [llength $fed_channels]"
}
# D8C: the core's west and east ends
# A0's outer M9 pairs end 11.9 um inside the core's west and east edges, and D8C packs the
# clock root, the west pins' buffers and a north tree leaf there: with rails alone feeding
# those ends our estimate read 2.79% on VDD and 3.13% on VSS at the specification's macro
# power (d8c-r2). A VDD and VSS pair of M7 straps just inside each edge, clear of the stripes,
# joins the M8 straps to the rails there.
if {$variant eq "d8c"} {
  set core_width [expr {[microns [[$block getCoreArea] xMax]] - $core_x0}]
  set edge_width 0.16
  set edge_spacing 0.48
  set edge_offset 1.2
  set edge_pitch [expr {$core_width - 2 * $edge_offset - $edge_width - $edge_spacing}]
  add_pdn_stripe -grid core -layer M7 -width $edge_width -spacing $edge_spacing -pitch $edge_pitch \
    -offset $edge_offset -number_of_straps 2
  add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.114
  add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# RAM grids
# The RAMs' M4 supply pins are strapped up by M5 over the macro and joined to M8. The M5
# straps lie within 5 um of the RAM's pin edge, clear of the M7 bus stripes over the RAM
# backs that their via stacks must not enter. At an offset of 11.52 um in the mirrored
# RAMs the first VDD strap touched a stripe, and all 390 of its vias to M8 were dropped.
if {$variant ne "d8c"} {
  define_pdn_grid -macro -name ram_pins_east -cells fakeram_256x128 -orient MY -starts_with POWER
  add_pdn_stripe -grid ram_pins_east -layer M5 -width 0.216 -spacing 0.744 -pitch 1.92 -offset 12.0 -number_of_straps 2
  add_pdn_connect -grid ram_pins_east -layers {M4 M5}
  add_pdn_connect -grid ram_pins_east -layers {M5 M8} -cut_pitch 0.078

  define_pdn_grid -macro -name ram_pins_west -cells fakeram_256x128 -orient R0 -starts_with POWER
  add_pdn_stripe -grid ram_pins_west -layer M5 -width 0.216 -spacing 0.744 -pitch 1.92 -offset 1.44 -number_of_straps 2
  add_pdn_connect -grid ram_pins_west -layers {M4 M5}
  add_pdn_connect -grid ram_pins_west -layers {M5 M8} -cut_pitch 0.078
} else {
  # In D8C a RAM's pin edge may lie under a stripe, so each RAM gets a grid of its own with
  # its straps as near its pin edge as the stripes allow, 0.5 um clear of them: two pairs
  # where they fit, else one.
  set stripe_margin 0.5
  foreach ram $ram_boxes_by_x {
    lassign $ram x0 x1 orient name
    set placed 0
    foreach pairs {2 1} {
      set span [expr {($pairs - 1) * 1.92 + 0.216 + 0.744 + 0.216}]
      # offsets from the RAM's west edge, from its pin edge inwards, on the 0.48 um step of
      # D8's offsets (1.44 from the pin edge, 12.0 from the west edge when mirrored)
      set offsets {}
      for {set step 0} {$step < 30} {incr step} {
        if {$orient eq "R0"} {
          lappend offsets [expr {1.44 + 0.48 * $step}]
        } else {
          lappend offsets [expr {12.0 + 3.096 - $span - 0.48 * $step}]
        }
      }
      foreach offset $offsets {
        set sx0 [expr {$x0 + $offset}]
        set sx1 [expr {$sx0 + $span}]
        if {$sx0 < $x0 + 0.2 || $sx1 > $x1 - 0.2} continue
        set clear 1
        foreach stripe $a0_stripes {
          if {$sx1 > [lindex $stripe 0] - $stripe_margin && $sx0 < [lindex $stripe 1] + $stripe_margin} {
            set clear 0
          }
        }
        if {$clear} {
          set placed 1
          break
        }
      }
      if {$placed} break
    }
    if {!$placed} {
      error "no room clear of the stripes for the straps of $name"
    }
    set grid_name ram_[string map {[ _ ] _ . _ \\ _} $name]
    # the grid takes regular expressions on instance names
    define_pdn_grid -macro -name $grid_name -instances [list "^[regsub -all {[^A-Za-z0-9_]} $name {\\&}]\$"] -starts_with POWER
    add_pdn_stripe -grid $grid_name -layer M5 -width 0.216 -spacing 0.744 -pitch 1.92 -offset $offset -number_of_straps $pairs
    add_pdn_connect -grid $grid_name -layers {M4 M5}
    add_pdn_connect -grid $grid_name -layers {M5 M8} -cut_pitch 0.078
    puts [format "RAM grid %s: %d pairs at %.2f um from its west edge" $name $pairs $offset]
  }
}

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

# D8C: M6 bridges into the channels under the stripes
# Each bridge joins a channel's M5 strap to the nearest M5 strap of the same net over a
# neighbouring RAM clear of the stripes, on every second M8 strap of that net within the
# channel's height, where that RAM strap has its stack up to M8. A bridge is 0.16 um wide,
# one of M6's widths.
if {[llength $fed_channels]} {
  set m6 [[ord::get_db_tech] findLayer M6]
  set via56 [[ord::get_db_tech] findVia VIA56]
  set ram_y0 [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    [$inst getBBox] yMin
  }]]
  set ram_y1 [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    [$inst getBBox] yMax
  }]]
  set bridge_count 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bridges($net_name) [odb::dbSWire_create $net ROUTED]
    # M8 straps (y centres) and M5 straps over RAMs (x centres) of this net
    set m8_ys {}
    set ram_m5_xs {}
    set channel_m5_xs {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M8" && [$box getWireShapeType] eq "STRIPE" && [$box getDX] > [dbu 10]} {
          lappend m8_ys [expr {([$box yMin] + [$box yMax]) / 2}]
        } elseif {$layer eq "M5" && [$box getDY] < [dbu 90] && [$box getDX] == [dbu 0.216]} {
          lappend ram_m5_xs [expr {([$box xMin] + [$box xMax]) / 2}]
        } elseif {$layer eq "M5" && [$box getDY] > [dbu 90] && [$box getDX] == [dbu 0.12]} {
          lappend channel_m5_xs [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
    set m8_ys [lsort -integer -unique $m8_ys]
    set ram_m5_xs [lsort -integer -unique $ram_m5_xs]
    foreach channel $fed_channels {
      lassign $channel rows_x0 rows_x1 vdd_x vss_x
      # the channel strap as drawn: the full-height M5 strap of this net nearest its plan
      set planned [dbu [expr {$net_name eq "VDD" ? $vdd_x : $vss_x}]]
      set strap_x [lindex [lsort -integer -index 1 [lmap x $channel_m5_xs { list $x [expr {abs($x - $planned)}] }]] 0 0]
      if {$strap_x eq "" || abs($strap_x - $planned) > [dbu 0.3]} {
        error "no $net_name strap on M5 in the channel at $rows_x0 um"
      }
      set target [lindex [lsort -integer -index 1 [lmap x $ram_m5_xs { list $x [expr {abs($x - $strap_x)}] }]] 0 0]
      if {$target eq ""} {
        error "no RAM strap of $net_name for the channel at $rows_x0 um"
      }
      set index 0
      foreach y $m8_ys {
        if {$y < $ram_y0 + [dbu 1.0] || $y > $ram_y1 - [dbu 1.0]} continue
        if {[incr index] % 2} continue
        # a quarter of the M8 pitch off the strap, so that the bridge stays a rectangle of
        # its own beside the stacks' M6 pads (d8c-r1: 152 rect-only faults where it overlapped
        # them), with a via onto the M5 strap at each end
        set y [expr {$y + [dbu 0.27]}]
        set bx0 [expr {min($strap_x, $target) - [dbu 0.06]}]
        set bx1 [expr {max($strap_x, $target) + [dbu 0.06]}]
        odb::dbSBox_create $bridges($net_name) $m6 $bx0 [expr {$y - [dbu 0.08]}] $bx1 [expr {$y + [dbu 0.08]}] STRIPE
        odb::dbSBox_create $bridges($net_name) $via56 $strap_x $y STRIPE
        odb::dbSBox_create $bridges($net_name) $via56 $target $y STRIPE
        incr bridge_count
      }
    }
  }
  puts "M6 bridges: $bridge_count"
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
    # D8C: no tie within a micrometre of a fed channel's M5 straps, whose stacks to the rails
    # do the ties' work there (d8c-r1: 300 M3 shorts and spacing faults beside them)
    set near_strap 0
    foreach channel $fed_channels {
      if {$x > [dbu [lindex $channel 2]] - [dbu 1.0] && $x < [dbu [lindex $channel 3]] + [dbu 1.0]} {
        set near_strap 1
      }
    }
    if {$near_strap} {
      incr index
      continue
    }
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
