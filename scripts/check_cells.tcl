# Threshold voltage and spare check of the final layout. CHECK_DESIGN is its database
# (.odb, in the router) or DEF.

# targets
set slvt_share_max 35.0
set spare_share_min 3.0
set spare_tile 25.0
set chain_count 8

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
if {![file readable $design]} {
  puts "FAIL input: $design cannot be read"
  exit 1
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
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {dbu} {
  global units
  return [expr {double($dbu) / $units}]
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Standard cells: no macros, fill or taps
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  puts "FAIL input: $design holds no standard cells"
  exit 1
}

# SLVT share, by cell count
set slvt [llength [lmap inst $cells {
  if {![string match *_SL [[$inst getMaster] getName]]} continue
  set inst
}]]
set share [expr {100.0 * $slvt / [llength $cells]}]
report slvt [expr {$share <= $slvt_share_max}] \
  [format "%d of %d cells are SLVT, %.1f%% (at most %.0f%%)" $slvt [llength $cells] $share $slvt_share_max]

# Repeaters and clock tree cells that a net may pass through
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The input port that reaches a net through repeaters alone, or nothing
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater $driver]} {
      return ""
    }
    set net [[lindex [lmap iterm [$driver getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0] getNet]
  }
  return ""
}

# Scan chains, traced from each scan_in through SI and QN across repeaters
proc next_flop {net} {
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
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[is_repeater $inst]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return ""
}

set chained {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    continue
  }
  set net [$port getNet]
  set count 0
  while {[set flop [next_flop $net]] ne "" && ![dict exists $chained $flop] && $count < 100000} {
    dict set chained $flop $chain
    set net [[$flop findITerm QN] getNet]
    incr count
    if {$net eq "NULL"} {
      break
    }
  }
}

# Spare groups
# Cells named spare_NNN_ROLE. A group lies in the tile of the middle of its cells.
set spare_area 0.0
set all_area 0.0
set groups {}
set flop_faults {}
foreach inst $cells {
  set all_area [expr {$all_area + [area $inst]}]
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    continue
  }
  set spare_area [expr {$spare_area + [area $inst]}]
  set box [$inst getBBox]
  dict lappend groups $group [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {[source_port [[$inst findITerm CLK] getNet]] ne "clk"} {
      lappend flop_faults "[$inst getName] is on a gated or foreign clock"
    }
    if {![dict exists $chained $inst]} {
      lappend flop_faults "[$inst getName] is in no scan chain"
    }
  }
}
set share [expr {100.0 * $spare_area / $all_area}]
report spare_share [expr {$share >= $spare_share_min}] \
  [format "%.1f of %.1f um2 of standard cells are spares, %.2f%% (at least %.1f%%)" $spare_area $all_area $share $spare_share_min]

# Tiles with rows, as the spare placement counts them: 10 um2 of rows or more, in pieces
# that can each hold a whole group in one row.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set group_area 0.0
foreach inst $cells {
  if {[string match spare_000_* [$inst getName]]} {
    set group_area [expr {$group_area + [area $inst]}]
  }
}
set row_area {}
foreach row [$block getRows] {
  set box [$row getBBox]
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
set tiles [dict keys [dict filter $row_area script {tile area} { expr {$area >= 10.0} }]]
set covered {}
dict for {group places} $groups {
  set xs [lmap {x y} $places {set x}]
  set ys [lmap {x y} $places {set y}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  dict set covered [list [expr {int(($x - $core_x0) / $spare_tile)}] [expr {int(($y - $core_y0) / $spare_tile)}]] 1
}
set empty [lmap tile $tiles { if {[dict exists $covered $tile]} continue; set tile }]
report spare_tiles [expr {[llength $tiles] > 0 && [llength $empty] == 0}] \
  [expr {[llength $empty] ? "[llength $empty] of [llength $tiles] tiles with rows have no group, such as tile [lindex $empty 0]" : "[dict size $groups] groups cover all [llength $tiles] tiles of $spare_tile um with rows"}]

set flop_count [llength [lmap inst $cells { if {![regexp {^spare_\d+_flop$} [$inst getName]]} continue; set inst }]]
report spare_flops [expr {$flop_count > 0 && [llength $flop_faults] == 0}] \
  [expr {[llength $flop_faults] ? "[llength $flop_faults] faults, such as: [join [lrange $flop_faults 0 2] {; }]" : "$flop_count spare flops, each on an ungated clock leaf and in a scan chain"}]

if {$failures} {
  puts "check_cells: $failures of 4 items failed"
  exit 1
}
puts "check_cells: all 4 items passed"
