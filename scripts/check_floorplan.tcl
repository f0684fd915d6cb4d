# Floorplan and scan check. CHECK_DESIGN is the placed database (.odb, in the router) or
# DEF, CHECK_START_DEF the DEF at the start of placement.

# targets
set target_utilization 46.0
# D8C fills A0's die, which sets its utilization (CHECK_TARGET_UTILIZATION)
if {[info exists ::env(CHECK_TARGET_UTILIZATION)]} {
  set target_utilization $::env(CHECK_TARGET_UTILIZATION)
}
set utilization_tolerance 0.5
set die_aspect 2.0
set halo_x 1.08
set halo_y 2.16
set north_strip_min 20.0
set chain_count 8
set bus_share 33.3
set bus_share_tolerance 1.0
set spare_share_min 3.5
set spare_tile 25.0
set tap_reach 30.0
set site_width 0.054
set macro_grid 2.16
set top_signal_layer M7
set bottom_signal_layer M2

set failures 0
proc report {item passed text} {
  global failures
  if {$passed} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

# Design
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design $::env(CHECK_DESIGN)
set start_def $::env(CHECK_START_DEF)
foreach file [list $design $start_def] {
  if {![file readable $file]} {
    puts "FAIL input: $file cannot be read"
    exit 1
  }
}
if {[string match *.odb $design]} {
  read_db $design
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform_dir/lef/fakeram_256x128.lef
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
  read_def $design
}
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set units [$tech getDbUnitsPerMicron]

proc um {dbu} {
  global units
  return [expr {double($dbu) / $units}]
}

proc on_grid {value grid} {
  set steps [expr {$value / $grid}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

proc clean {name} {
  return [string map {\\ ""} $name]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

set rams {}
set queues {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -- [$master getName] {
    fakeram_256x128 { lappend rams $inst }
    fakeregfile_128x64 { lappend queues $inst }
    default {
      if {[$master getType] eq "CORE_WELLTAP"} {
        lappend taps $inst
      } elseif {![$master isBlock]} {
        lappend cells $inst
      }
    }
  }
}

# Outline
set aspect [expr {$die_width / $die_height}]
report outline [expr {abs($aspect - $die_aspect) < 0.001 && $die_width > $die_height}] \
  [format "die %.2f x %.2f um, %.4f:1, long edges north and south" $die_width $die_height $aspect]

# Utilization at the start of placement
# The standard cells (taps aside) and macros of the start DEF over the core area.
set cell_area 0.0
set macro_area 0.0
set listed 0
set channel [open $start_def r]
while {[gets $channel line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set listed 1
    continue
  }
  if {[regexp {^END COMPONENTS} $line]} {
    break
  }
  if {$listed && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      report utilization 0 "$master_name in $start_def has no LEF view"
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
close $channel
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report utilization [expr {$cell_area > 0 && abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.2f%% at the start of placement (%.0f um2 of cells, %.0f um2 of macros, target %.1f +- %.1f)" \
    $utilization $cell_area $macro_area $target_utilization $utilization_tolerance]

# Macros: placed, fixed, inside the core, on the grids, apart
set bad {}
foreach inst [concat $rams $queues] {
  set box [$inst getBBox]
  set x [um [$box xMin]]
  set y [um [$box yMin]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[clean [$inst getName]] is [$inst getPlacementStatus]"
  }
  if {$x < $core_x0 || $y < $core_y0 || [um [$box xMax]] > $core_x1 || [um [$box yMax]] > $core_y1} {
    lappend bad "[clean [$inst getName]] leaves the core"
  }
  if {![on_grid $x $site_width] || ![on_grid $y $macro_grid]} {
    lappend bad [format "%s at (%.3f, %.3f) is off the site or %.2f um grid" [clean [$inst getName]] $x $y $macro_grid]
  }
  foreach other [concat $rams $queues] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] \
          && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend bad "[clean [$inst getName]] overlaps [clean [$other getName]]"
    }
  }
}
# Two RAMs a bank, with the bank count that the package sets (CHECK_PACKAGE, for D8 its copy)
set package_file [file dirname [info script]]/../rtl/rre_pkg.sv
if {[info exists ::env(CHECK_PACKAGE)]} {
  set package_file $::env(CHECK_PACKAGE)
}
set package [open $package_file r]
if {![regexp {localparam int NUM_BANKS = (\d+);} [read $package] -> bank_count]} {
  error "NUM_BANKS not found in $package_file"
}
close $package
if {[llength $rams] != 2 * $bank_count} {
  lappend bad "[llength $rams] RAMs for $bank_count banks"
}
report macros [expr {[llength $bad] == 0 && [llength $queues] == 2}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "[llength $rams] RAMs and [llength $queues] queue RAMs fixed in the core, on the site grid and the ${macro_grid} um row and M4 grid"}]

# RAM row and orientation
# West to east: bank 0 west (MY), bank 0 east (R0), bank 1 west (MY) and so on, pin edges
# facing each bank's channel, banks back to back, one row, equal channels.
set bad {}
set row [lsort -real -index 0 [lmap inst $rams { list [um [[$inst getBBox] xMin]] $inst }]]
set ram_y [um [[[lindex $row 0 1] getBBox] yMin]]
set ram_top [um [[[lindex $row 0 1] getBBox] yMax]]
set channels {}
set position 0
foreach item $row {
  set inst [lindex $item 1]
  set name [clean [$inst getName]]
  set bank ""
  regexp {g_bank\[(\d+)\]|u_bank_(\d+)} $name -> bank other_bank
  if {$bank eq ""} {
    set bank $other_bank
  }
  set expected_bank [expr {$position / 2}]
  set expected_orient [expr {$position % 2 ? "R0" : "MY"}]
  if {$bank ne $expected_bank} {
    lappend bad "position $position holds $name, not bank $expected_bank"
  }
  if {[$inst getOrient] ne $expected_orient} {
    lappend bad "$name is [$inst getOrient], not $expected_orient"
  }
  if {[um [[$inst getBBox] yMin]] != $ram_y} {
    lappend bad "$name is out of the row"
  }
  if {$position > 0} {
    set gap [expr {[lindex $item 0] - [um [[[lindex $row [expr {$position - 1}] 1] getBBox] xMax]]}]
    if {$position % 2} {
      lappend channels $gap
    } elseif {$gap > 0.1} {
      lappend bad [format "%.2f um between the backs of banks %d and %d" $gap [expr {$bank - 1}] $bank]
    }
  }
  incr position
}
set channel_min [tcl::mathfunc::min {*}$channels]
set channel_max [tcl::mathfunc::max {*}$channels]
if {$channel_max - $channel_min > $site_width + 1e-6} {
  lappend bad [format "channels from %.3f to %.3f um" $channel_min $channel_max]
}
set north_strip [expr {$core_y1 - $ram_top - $halo_y}]
if {$north_strip < $north_strip_min} {
  lappend bad [format "north strip %.2f um" $north_strip]
}
# Each queue RAM stands on the south edge, pins west, centred under the middle of a bank
# channel (its bump column), one RAM a channel. The floorplan may move it up to four sites
# to put its pins between M5 tracks.
set channel_middles {}
for {set position 1} {$position < [llength $row]} {incr position 2} {
  lappend channel_middles [expr {([um [[[lindex $row [expr {$position - 1}] 1] getBBox] xMax]] + [lindex $row $position 0]) / 2}]
}
# D8C's bump columns are A0's (CHECK_BUMP_COLUMNS), not over its own channels.
if {[info exists ::env(CHECK_BUMP_COLUMNS)]} {
  set channel_middles $::env(CHECK_BUMP_COLUMNS)
}
set queue_channels {}
foreach inst $queues {
  set box [$inst getBBox]
  set middle [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set nearest [lindex [lsort -real -index 1 [lmap x $channel_middles {list $x [expr {abs($x - $middle)}]}]] 0]
  if {[$inst getOrient] ne "R0" || [um [$box yMin]] != $core_y0 || [lindex $nearest 1] > 0.3} {
    lappend bad "[clean [$inst getName]] is not on the south edge facing west under a bank channel's middle"
  }
  lappend queue_channels [lindex $nearest 0]
}
if {[llength [lsort -unique $queue_channels]] != [llength $queues]} {
  lappend bad "two queue RAMs stand under one channel"
}
report orientation [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : [format "%d banks in one row, MY west and R0 east, channels %.3f um, north strip %.2f um, queue RAMs under bump columns at %s um" [llength $channels] $channel_min $north_strip [join [lmap x $queue_channels {format %.2f $x}] " and "]]}]

# Keep-outs
# No cell and no row within the halo of a macro.
set bad {}
set keepouts {}
foreach inst [concat $rams $queues] {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - round($halo_x * $units)}] [expr {[$box yMin] - round($halo_y * $units)}] \
    [expr {[$box xMax] + round($halo_x * $units)}] [expr {[$box yMax] + round($halo_y * $units)}] [clean [$inst getName]]]
}
proc in_keepout {box} {
  global keepouts
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return $name
    }
  }
  return ""
}
foreach inst [concat $cells $taps] {
  if {![$inst isPlaced]} {
    lappend bad "[clean [$inst getName]] is not placed"
    continue
  }
  set name [in_keepout [$inst getBBox]]
  if {$name ne ""} {
    lappend bad "[clean [$inst getName]] in the halo of $name"
  }
}
foreach placement_row [$block getRows] {
  set name [in_keepout [$placement_row getBBox]]
  if {$name ne ""} {
    lappend bad "row [$placement_row getName] in the halo of $name"
  }
}
report keepouts [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? "[llength $bad] faults: [join [lrange $bad 0 4] {; }]" : [format "every cell and row is placed clear of the macro halos (%.2f um east and west, %.2f um north and south)" $halo_x $halo_y]}]

# Pin sides
set bad {}
set centre [expr {$die_width / 2}]
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [clean [$bterm getName]]
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box dx] == 0} {
    lappend bad "$name is not placed"
    continue
  }
  incr pin_count
  set x [expr {[um [$box xMin]] + [um [$box dx]] / 2}]
  set y [expr {[um [$box yMin]] + [um [$box dy]] / 2}]
  set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
  if {[regexp {^mbr_} $name]} {
    set good [expr {$side eq "south" && $x < $centre}]
    set want "south, west of centre"
  } elseif {[regexp {^eg_} $name]} {
    set good [expr {$side eq "south" && $x > $centre}]
    set want "south, east of centre"
  } elseif {[regexp {^hw_} $name]} {
    set good [expr {$side eq "north" && abs($x - $centre) < $die_width / 4}]
    set want "north, over the centre"
  } else {
    set good [expr {$side eq "west" && $y < $ram_y - $halo_y}]
    set want "west, beside the south strip"
  }
  if {!$good} {
    lappend bad [format "%s at (%.2f, %.2f) on the %s side, not %s" $name $x $y $side $want]
  }
}
report pins [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? "[llength $bad] misplaced: [join [lrange $bad 0 4] {; }]" : "$pin_count pins: mbr south west of centre, eg south east of centre, hw north over the centre, clock, reset and scan west beside the south strip"}]

# Routing layers
# Signals from M2 to M7, pins among them, and no supply strap on M3 to M7 outside macros
# but the thin M3 rail ties under the M7 bus stripes. The placed design has no signal
# wiring yet.
set bad {}
set tie_stripes [lmap obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne $top_signal_layer} continue
  list [$box xMin] [$box xMax]
}]
proc rail_tie {sbox} {
  global tie_stripes units
  if {[[$sbox getTechLayer] getName] ne "M3" || [$sbox getDX] > round(0.018 * $units)} {
    return 0
  }
  foreach stripe $tie_stripes {
    if {[$sbox xMin] >= [lindex $stripe 0] && [$sbox xMax] <= [lindex $stripe 1]} {
      return 1
    }
  }
  return 0
}
# D8C (CHECK_CHANNEL_FEEDS=1): the channels under the stripes take a VDD and a VSS strap on
# M5 inside the stripe, over the whole core height, and M6 bridges 0.16 um wide within the
# RAM row's height from them to the RAM straps beside the stripe; the core's west and east
# ends take a VDD and a VSS strap on M7, 0.16 um wide, within 3 um of the core's edge.
set channel_feeds [expr {[info exists ::env(CHECK_CHANNEL_FEEDS)] && $::env(CHECK_CHANNEL_FEEDS)}]
set feed_counts {M5 0 M6 0 M7 0}
proc channel_feed {sbox} {
  global tie_stripes units channel_feeds feed_counts ram_y ram_top
  if {!$channel_feeds} {
    return 0
  }
  set layer [[$sbox getTechLayer] getName]
  # the M7 pairs just inside the core's west and east edges, clear of the stripes
  global core_x0 core_x1
  if {$layer eq "M7" && [$sbox getDX] == round(0.16 * $units) \
        && ([$sbox xMax] <= round(($core_x0 + 3.0) * $units) || [$sbox xMin] >= round(($core_x1 - 3.0) * $units))} {
    dict incr feed_counts M7
    return 1
  }
  foreach stripe $tie_stripes {
    lassign $stripe x0 x1
    if {$layer eq "M5" && [$sbox getDX] == round(0.12 * $units) && [$sbox xMin] >= $x0 && [$sbox xMax] <= $x1} {
      dict incr feed_counts M5
      return 1
    }
    if {$layer eq "M6" && [$sbox getDY] == round(0.16 * $units) && [$sbox xMin] < $x1 && [$sbox xMax] > $x0 \
          && [$sbox yMin] >= round($ram_y * $units) && [$sbox yMax] <= round($ram_top * $units)} {
      dict incr feed_counts M6
      return 1
    }
  }
  return 0
}
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set bottom_level [[$tech findLayer $bottom_signal_layer] getRoutingLevel]
if {$min_layer != $bottom_level || $max_layer != $top_level} {
  lappend bad "routing layers set to levels $min_layer to $max_layer"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $bottom_level || $level > $top_level} {
        lappend bad "[clean [$bterm getName]] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      # Via stacks carry small fill pieces of metal, which are no straps.
      if {[$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL" || [rail_tie $sbox] || [channel_feed $sbox]} {
        continue
      }
      set level [[$sbox getTechLayer] getRoutingLevel]
      if {$level >= 3 && $level <= $top_level && [in_keepout $sbox] eq "" && [$net getSigType] in {POWER GROUND}} {
        lappend bad [format "%s strap on %s at (%.2f, %.2f) over cells" [$net getName] [[$sbox getTechLayer] getName] [um [$sbox xMin]] [um [$sbox yMin]]]
        break
      }
    }
  }
}
report routing_layers [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "signals on $bottom_signal_layer to $top_signal_layer, pins among them, no supply strap on M3 to $top_signal_layer over cells but rail ties under the stripes[expr {$channel_feeds ? [format { and the feeds of the channels under them (%d M5 straps, %d M6 bridges) and the M7 straps at the core's ends (%d)} [dict get $feed_counts M5] [dict get $feed_counts M6] [dict get $feed_counts M7]] : {}}]"}]

# M7 bus reservation
# Stripes of equal width at an even pitch over the full die height, a third of the M7
# tracks, with no supply shape on M7 inside them.
set bad {}
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $top_signal_layer} {
    lappend stripes [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
  }
}
set stripes [lsort -real -index 0 $stripes]
set track_grid [$block findTrackGrid [$tech findLayer $top_signal_layer]]
set pitch 0.0
if {$track_grid ne "NULL"} {
  lassign [$track_grid getGridPatternX 0] origin count step
  set offset [um $origin]
  set pitch [um $step]
}
if {$pitch <= 0} {
  report m7_reservation 0 "no $top_signal_layer tracks"
  set offset $die_width
  set pitch 1.0
}
set tracks 0
set blocked 0
for {set x $offset} {$x < $die_width} {set x [expr {$x + $pitch}]} {
  incr tracks
  foreach stripe $stripes {
    if {$x > [lindex $stripe 0] && $x < [lindex $stripe 1]} {
      incr blocked
      break
    }
  }
}
set share [expr {$tracks ? 100.0 * $blocked / $tracks : 0.0}]
if {[llength $stripes] < 2} {
  lappend bad "[llength $stripes] stripes"
} else {
  set widths [lmap stripe $stripes { expr {[lindex $stripe 1] - [lindex $stripe 0]} }]
  set steps {}
  for {set index 1} {$index < [llength $stripes]} {incr index} {
    lappend steps [expr {[lindex $stripes $index 0] - [lindex $stripes [expr {$index - 1}] 0]}]
  }
  if {[tcl::mathfunc::max {*}$widths] - [tcl::mathfunc::min {*}$widths] > 2 * $pitch} {
    lappend bad "stripe widths from [tcl::mathfunc::min {*}$widths] to [tcl::mathfunc::max {*}$widths] um"
  }
  if {[tcl::mathfunc::max {*}$steps] - [tcl::mathfunc::min {*}$steps] > 2 * $pitch} {
    lappend bad "stripe pitch from [tcl::mathfunc::min {*}$steps] to [tcl::mathfunc::max {*}$steps] um"
  }
  foreach stripe $stripes {
    if {[lindex $stripe 2] > 0 || [lindex $stripe 3] < $die_height} {
      lappend bad "stripe at [lindex $stripe 0] um does not span the die"
    }
  }
}
if {abs($share - $bus_share) > $bus_share_tolerance} {
  lappend bad [format "%.1f%% of the M7 tracks reserved" $share]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set touches [expr {[[$via getBottomLayer] getName] eq $top_signal_layer || [[$via getTopLayer] getName] eq $top_signal_layer}]
      } else {
        set touches [expr {[[$sbox getTechLayer] getName] eq $top_signal_layer}]
      }
      if {!$touches} {
        continue
      }
      foreach stripe $stripes {
        if {[um [$sbox xMax]] > [lindex $stripe 0] && [um [$sbox xMin]] < [lindex $stripe 1]} {
          lappend bad [format "%s shape on M7 at x %.2f in a stripe" [$net getName] [um [$sbox xMin]]]
          break
        }
      }
    }
  }
}
report m7_reservation [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : [format "%d stripes reserve %d of %d M7 tracks (%.1f%%), evenly spaced over the die, no supply shape in them" [llength $stripes] $blocked $tracks $share]}]

# Scan chains
# Each chain is traced from scan_in[i] to scan_out[i] through the SI and QN pins, across
# buffers and inverters that repair may have added.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# The data pins and output ports that a net reaches through repeaters.
proc sinks {net} {
  set found {}
  set ports {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
  }
  return [list $found $ports]
}

proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return ""
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

set bad {}
set scan_flops {}
set other_flops {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    dict set scan_flops $inst 0
  } elseif {[regexp {^(DFF|ASYNC|SDF|DHL|DLL)} $master_name]} {
    lappend other_flops $inst
  }
}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend bad "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  while {1} {
    lassign [sinks $net] next ports
    set si [lmap sink $next {
      if {[[$sink getMTerm] getName] ne "SI"} continue
      set sink
    }]
    if {[llength $si] == 0} {
      if {"scan_out\[$chain\]" ni $ports} {
        lappend bad "chain $chain ends after $length flops without reaching scan_out\[$chain\]"
      }
      break
    }
    if {[llength $si] > 1} {
      lappend bad "chain $chain forks after $length flops"
      break
    }
    set inst [[lindex $si 0] getInst]
    if {![dict exists $scan_flops $inst] || [dict get $scan_flops $inst]} {
      lappend bad "chain $chain meets [clean [$inst getName]] twice or a flop that is not a scan flop"
      break
    }
    dict set scan_flops $inst [expr {$chain + 1}]
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend bad "[clean [$inst getName]] has SE off scan_en"
    }
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend bad "chain $chain stops at [clean [$inst getName]]"
      break
    }
  }
  lappend lengths $length
}
set missing [llength [lmap {inst chain} $scan_flops { if {$chain} continue; set inst }]]
if {$missing} {
  lappend bad "$missing scan flops in no chain"
}
# Only the reset synchronisers' flops, which have an asynchronous reset and no scan twin,
# stay out: two to a synchroniser.
set unscanned [lmap inst $other_flops {
  if {[string match *reset_sync.* [clean [$inst getName]]] && [string match DFFASRHQN* [[$inst getMaster] getName]]} continue
  clean [$inst getName]
}]
set synchroniser_flops [expr {[llength $other_flops] - [llength $unscanned]}]
if {[llength $unscanned]} {
  lappend bad "[llength $unscanned] flops without scan: [lrange $unscanned 0 2]"
}
if {$synchroniser_flops == 0 || $synchroniser_flops % 2} {
  lappend bad "$synchroniser_flops reset synchroniser flops"
}
if {[llength $lengths] == $chain_count && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend bad "chain lengths [join $lengths ,]"
}
report scan_chains [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "$chain_count chains of [join $lengths ,] flops hold all [dict size $scan_flops] scan flops; only the $synchroniser_flops reset synchroniser flops are outside"}]

# Spare groups
# At least the share of the cell area, a group in every 25 um tile with rows, inputs tied,
# flops on the ungated clock and in the chains.
set bad {}
set spare_area 0.0
set all_area 0.0
set group_places {}
foreach inst $cells {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set all_area [expr {$all_area + $area}]
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  set box [$inst getBBox]
  dict lappend group_places $group [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$pin eq "CLK"} {
      if {[source_port $net] ne "clk"} {
        lappend bad "[$inst getName] is not on an ungated clock leaf"
      }
    } elseif {$pin eq "SE"} {
      if {[source_port $net] ne "scan_en"} {
        lappend bad "[$inst getName] SE is off scan_en"
      }
    } elseif {$pin ne "SI"} {
      set tied 0
      if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend bad "[$inst getName]/$pin is not tied"
      }
    }
  }
}
# A tile counts as one with rows from 10 um2 of rows in pieces that can each hold a whole
# group in one row, which leaves out slivers at its edge.
set group_area 0.0
foreach inst $cells {
  if {[string match spare_000_* [$inst getName]]} {
    set master [$inst getMaster]
    set group_area [expr {$group_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set row_area {}
foreach placement_row [$block getRows] {
  set box [$placement_row getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set height [um [$box dy]]
  set tile_row [expr {int(([um [$box yMin]] - $core_y0) / $spare_tile)}]
  for {set column [expr {int(($x0 - $core_x0) / $spare_tile)}]} {$core_x0 + $column * $spare_tile < $x1} {incr column} {
    set tile_x0 [expr {$core_x0 + $column * $spare_tile}]
    set part [expr {min($x1, $tile_x0 + $spare_tile) - max($x0, $tile_x0)}]
    if {$group_area == 0 || $part < $group_area / $height} {
      continue
    }
    set key [list $column $tile_row]
    set before [expr {[dict exists $row_area $key] ? [dict get $row_area $key] : 0.0}]
    dict set row_area $key [expr {$before + $part * $height}]
  }
}
set tiles_with_rows [dict filter $row_area script {tile area} { expr {$area >= 10.0} }]
# A group lies in the tile of the middle of its cells.
set groups {}
dict for {group places} $group_places {
  set x [expr {[tcl::mathop::+ {*}[lmap {x y} $places {set x}]] / ([llength $places] / 2)}]
  set y [expr {[tcl::mathop::+ {*}[lmap {x y} $places {set y}]] / ([llength $places] / 2)}]
  dict set groups $group [list [expr {int(($x - $core_x0) / $spare_tile)}] [expr {int(($y - $core_y0) / $spare_tile)}]]
}
set covered [lsort -unique [dict values $groups]]
set empty [lmap tile [dict keys $tiles_with_rows] { if {$tile in $covered} continue; set tile }]
if {[llength $empty]} {
  lappend bad "[llength $empty] tiles with rows and no group, such as [lindex $empty 0]"
}
set spare_share [expr {$all_area > $spare_area ? 100.0 * $spare_area / ($all_area - $spare_area) : 0.0}]
if {$spare_share < $spare_share_min} {
  lappend bad [format "spares are %.2f%% of the cell area" $spare_share]
}
report spares [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : [format "%d groups, %.2f%% of the cell area, every one of %d tiles with rows covered, inputs tied, flops on the ungated clock" [dict size $groups] $spare_share [dict size $tiles_with_rows]]}]

# Taps
# Every cell has a tap in its own row, or in both neighbouring rows, within reach.
set tap_rows {}
foreach tap $taps {
  lassign [$tap getLocation] x y
  dict lappend tap_rows $y [um $x]
}
set row_height [$block getRows]
set row_height [[[lindex $row_height 0] getSite] getHeight]
proc tap_near {y x} {
  global tap_rows tap_reach
  if {![dict exists $tap_rows $y]} {
    return 0
  }
  foreach tap_x [dict get $tap_rows $y] {
    if {abs($tap_x - $x) <= $tap_reach} {
      return 1
    }
  }
  return 0
}
set far {}
foreach inst $cells {
  lassign [$inst getLocation] x y
  set x [um $x]
  if {![tap_near $y $x] && !([tap_near [expr {$y - $row_height}] $x] && [tap_near [expr {$y + $row_height}] $x])} {
    lappend far [clean [$inst getName]]
  }
}
report taps [expr {[llength $far] == 0 && [llength $taps] > 0}] \
  [expr {[llength $far] ? "[llength $far] cells beyond $tap_reach um of a tap, such as [lindex $far 0]" : "[llength $taps] taps, every cell within $tap_reach um of one"}]

# Supplies
set bad {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend bad "[clean [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
}
report supplies [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? "[llength $bad] supply pins off VDD and VSS, such as [lindex $bad 0]" : "every supply pin on VDD or VSS"}]

if {$failures} {
  puts "check_floorplan: $failures of 12 items failed"
  exit 1
}
puts "check_floorplan: all 12 items passed"
