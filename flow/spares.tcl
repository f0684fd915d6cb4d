# Spare cell groups, sourced by place.tcl after global placement

# One group: a scan flop, a dozen gates and the tie cell for their inputs. ASAP7 has no
# MUX2, so AO22 serves as the multiplexer.
set spare_gates {
  nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 inv_0 INVx1 inv_1 INVx1
  and2 AND2x2 aoi22 AOI22x1 oai22 OAI22x1 ao22 AO22x1 xor2 XOR2x1 buf_0 BUFx2 buf_1 BUFx2
}
set spare_share 0.036
set spare_tile 25.0

set block [ord::get_db_block]
set db [ord::get_db]
proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set group_area [master_area [$db findMaster TIELOx1_ASAP7_75t_L]]
set group_area [expr {$group_area + [master_area [$db findMaster SDFHx1_ASAP7_75t_L]]}]
foreach {role cell} $spare_gates {
  set group_area [expr {$group_area + [master_area [$db findMaster ${cell}_ASAP7_75t_L]]}]
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Tiles with rows
# Each 25 x 25 um tile with at least 10 um2 of rows, in pieces that can each hold a whole
# group, gets a group on the piece nearest its middle. Slivers of rows at a tile's edge,
# as where a channel is cut by a tile border, do not count.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set row_area {}
set tile_places {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set y [microns [$box yMin]]
  set height [microns [$box dy]]
  set tile_row [expr {int(($y - $core_y0) / $spare_tile)}]
  for {set column [expr {int(($x0 - $core_x0) / $spare_tile)}]} {$core_x0 + $column * $spare_tile < $x1} {incr column} {
    set tile_x0 [expr {$core_x0 + $column * $spare_tile}]
    set part_x0 [expr {max($x0, $tile_x0)}]
    set part_x1 [expr {min($x1, $tile_x0 + $spare_tile)}]
    set key [list $column $tile_row]
    set half_group [expr {$group_area / $height / 2}]
    if {$part_x1 - $part_x0 < 2 * $half_group} {
      continue
    }
    set middle_x [expr {$tile_x0 + $spare_tile / 2}]
    set middle_y [expr {$core_y0 + ($tile_row + 0.5) * $spare_tile}]
    set x [expr {min(max($middle_x, $part_x0 + $half_group), $part_x1 - $half_group)}]
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    set before [expr {[dict exists $row_area $key] ? [dict get $row_area $key] : 0.0}]
    dict set row_area $key [expr {$before + ($part_x1 - $part_x0) * $height}]
    if {![dict exists $tile_places $key] || $distance < [lindex [dict get $tile_places $key] 2]} {
      dict set tile_places $key [list $x $y $distance]
    }
  }
}
set tile_places [dict filter $tile_places script {key place} { expr {[dict get $row_area $key] >= 10.0} }]

# Extra groups
# Beyond one a tile, groups are handed out in proportion to the cells of each tile, where
# the registers of the grant logic and of the status register, which the B0 changes use,
# count ten times.
set group_count [expr {max([dict size $tile_places], int(ceil($spare_share * $cell_area / $group_area)))}]
set extra [expr {$group_count - [dict size $tile_places]}]
set focus_patterns {u_alloc.* *status*}
set weights {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set weight 1
  foreach pattern $focus_patterns {
    if {[string match $pattern $name]} {
      set weight 10
    }
  }
  lassign [$inst getLocation] x y
  set key [list [expr {int(([microns $x] - $core_x0) / $spare_tile)}] [expr {int(([microns $y] - $core_y0) / $spare_tile)}]]
  if {[dict exists $tile_places $key]} {
    dict incr weights $key $weight
  }
}
set total_weight [tcl::mathop::+ {*}[dict values $weights]]
set extra_tiles {}
set remainders {}
dict for {key weight} $weights {
  set quota [expr {double($extra) * $weight / $total_weight}]
  for {set index 0} {$index < int($quota)} {incr index} {
    lappend extra_tiles $key
  }
  lappend remainders [list [expr {$quota - int($quota)}] $key]
}
foreach item [lsort -real -decreasing -index 0 $remainders] {
  if {[llength $extra_tiles] >= $extra} {
    break
  }
  lappend extra_tiles [lindex $item 1]
}

# Build the groups
# Inputs are tied low and the gates are kept from repair. The flop is left free, since a
# kept flop stops the clock tree builder; it hangs on the clock root, so it ends on an
# ungated leaf, and joins a scan chain in the stitch that follows.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_cells {}
set spare_flops {}
set group_index 0
foreach key [concat [dict keys $tile_places] $extra_tiles] {
  lassign [dict get $tile_places $key] x y
  set x [dbu $x]
  set y [dbu $y]
  set prefix [format spare_%03d $group_index]

  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  lappend spare_cells $tie

  set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] ${prefix}_flop]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $tie_net
  [$flop findITerm SE] connect $scan_enable
  lappend spare_flops $flop

  set group [list $tie $flop]
  foreach {role cell} $spare_gates {
    set gate [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] ${prefix}_$role]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend spare_cells $gate
    lappend group $gate
  }
  foreach inst $group {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr group_index
}
set_dont_touch [get_cells [lmap inst $spare_cells {$inst getName}]]
set_dont_touch [get_nets [lmap inst $spare_cells {
  if {[[$inst getMaster] getName] ne "TIELOx1_ASAP7_75t_L"} continue
  [[$inst findITerm L] getNet] getName
}]]

set spare_area [expr {$group_index * $group_area}]
set spare_report [list groups $group_index tiles_with_rows [dict size $tile_places] \
  group_area_um2 [format %.3f $group_area] spare_area_um2 [format %.1f $spare_area] \
  spare_share_pct [format %.2f [expr {100.0 * $spare_area / $cell_area}]]]
