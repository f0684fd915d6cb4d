# Spare groups and their cells per 25 um tile of a final layout. CHECK_DESIGN is its
# database, and the tables go to CHECK_OUT.
set spare_tile 25.0

set design $::env(CHECK_DESIGN)
if {![file readable $design]} {
  puts "FAIL input: $design cannot be read"
  exit 1
}
read_db $design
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

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "" && [string match TIELO* [[$driver getMaster] getName]]}]
}

# A spare is reconnected once an input leaves the tie cell or its output drives a load. A
# flop keeps its clock, scan input and scan load, so only its D counts.
proc is_reconnected {inst} {
  set master [[$inst getMaster] getName]
  if {[string match TIELO* $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[string match SDF* $master]} {
      if {[[$iterm getMTerm] getName] eq "D" && ![is_tie_net $net]} {
        return 1
      }
    } elseif {[$iterm isInputSignal]} {
      if {![is_tie_net $net]} {
        return 1
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 1
    }
  }
  return 0
}

# Spare groups
# Cells named spare_NNN_ROLE, as they stand, whether reconnected or not. A group lies in the
# tile of the mean of its cells' middles.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group] && ![[$inst getMaster] isBlock]} {
    dict lappend groups $group $inst
  }
}
if {[dict size $groups] == 0} {
  puts "FAIL input: $design holds no spare cells"
  exit 1
}

set kinds {}
set tiles {}
set cells {}
set reconnected {}
set group_areas {}
dict for {group insts} $groups {
  set xs {}
  set ys {}
  set cells_area 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    lappend ys [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set cells_area [expr {$cells_area + [area $inst]}]
  }
  lappend group_areas $cells_area
  set tile [list [expr {int(([mean $xs] - $core_x0) / $spare_tile)}] [expr {int(([mean $ys] - $core_y0) / $spare_tile)}]]
  dict incr tiles $tile
  foreach inst $insts {
    set kind [string map {_ASAP7_75t ""} [[$inst getMaster] getName]]
    dict set kinds $kind 1
    dict incr cells [concat $tile $kind]
    if {[is_reconnected $inst]} {
      dict incr reconnected $tile
    }
  }
}
set kinds [lsort [dict keys $kinds]]

# Tiles with rows
# As the cell check counts them: 10 um2 of rows or more, in pieces that can each hold a
# whole group in one row. The smallest group stands for the size of a group, because repair
# has resized some spare flops.
set group_area [tcl::mathfunc::min {*}$group_areas]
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
    if {$part < $group_area / $height} {
      continue
    }
    set key [list $column $tile_row]
    set before [expr {[dict exists $row_area $key] ? [dict get $row_area $key] : 0.0}]
    dict set row_area $key [expr {$before + $part * $height}]
  }
}
set with_rows [dict keys [dict filter $row_area script {tile area} { expr {$area >= 10.0} }]]

# Tile map
set columns [expr {int(ceil(([um [$core xMax]] - $core_x0) / $spare_tile))}]
set rows [expr {int(ceil(([um [$core yMax]] - $core_y0) / $spare_tile))}]
set out [open $::env(CHECK_OUT) w]
puts $out "Groups per tile, columns west to east and rows south to north from the core's south-west corner."
puts $out "A dot is a tile without rows, and a tile with rows but no group reads 0.\n"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "row %-5d" $row]
  for {set column 0} {$column < $columns} {incr column} {
    set tile [list $column $row]
    if {[dict exists $tiles $tile]} {
      append line [format " %2d" [dict get $tiles $tile]]
    } elseif {$tile in $with_rows} {
      append line "  0"
    } else {
      append line "  ."
    }
  }
  puts $out $line
}
set line "column   "
for {set column 0} {$column < $columns} {incr column} {
  append line [format " %2d" $column]
}
puts $out "$line\n"

# Per tile by kind, then the whole block
puts $out "Cells by kind (master name without _ASAP7_75t) in each tile and in the whole block, and the"
puts $out "reconnected spares among them.\n"
set heading [format "%-6s %-4s %6s %11s" column row groups reconnected]
foreach kind $kinds {
  append heading " $kind"
}
puts $out $heading
set listed [lsort -unique [concat [dict keys $tiles] $with_rows]]
foreach tile [lsort -integer -index 1 [lsort -integer -index 0 $listed]] {
  set line [format "%-6d %-4d %6d %11d" {*}$tile \
    [expr {[dict exists $tiles $tile] ? [dict get $tiles $tile] : 0}] \
    [expr {[dict exists $reconnected $tile] ? [dict get $reconnected $tile] : 0}]]
  foreach kind $kinds {
    set key [concat $tile $kind]
    append line [format " %*d" [string length $kind] [expr {[dict exists $cells $key] ? [dict get $cells $key] : 0}]]
  }
  puts $out $line
}
set line [format "%-11s %6d %11d" total [dict size $groups] [tcl::mathop::+ 0 {*}[dict values $reconnected]]]
foreach kind $kinds {
  set count 0
  dict for {key number} $cells {
    if {[lindex $key 2] eq $kind} {
      incr count $number
    }
  }
  append line [format " %*d" [string length $kind] $count]
}
puts $out $line
close $out

# Verdict
set empty [lsort -integer -index 1 [lsort -integer -index 0 [lmap tile $with_rows {
  if {[dict exists $tiles $tile]} continue
  set tile
}]]]
if {[llength $with_rows] == 0} {
  puts "FAIL spare_tiles: $design has no tile with rows"
  exit 1
}
if {[llength $empty]} {
  puts "FAIL spare_tiles: [llength $empty] of [llength $with_rows] tiles with rows hold no group: [join [lmap tile $empty {format {column %d row %d} {*}$tile}] {, }]"
  exit 1
}
puts "PASS spare_tiles: [dict size $groups] groups cover all [llength $with_rows] tiles with rows"
