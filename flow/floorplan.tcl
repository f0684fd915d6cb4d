source [file dirname [info script]]/platform.tcl

read_verilog $flow_dir/synth/askim_rre.v
link_design askim_rre
set block [ord::get_db_block]

# Area of the scan-inserted netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Die and core
# The die is 2:1 with the same margin on every side, so the core is 2 x height + 2 x margin
# wide. Its height is a whole number of rows, a multiple of four, which keeps the bank
# channels a whole number of sites wide.
set target_utilization 0.46
set core_margin 2.16
set site_width 0.054
set row_height 0.27
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {(-2.0 * $core_margin + sqrt(4.0 * $core_margin ** 2 + 8.0 * $core_area)) / 4.0}]
set row_count [expr {4 * round($core_height / $row_height / 4.0)}]
set core_height [expr {$row_count * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {2 * $die_height}]
# D8C takes A0's die, whatever its utilization.
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "a0"}]
if {$variant eq "d8c"} {
  source [file dirname [info script]]/a0_slot.tcl
  set die_width $a0_die_width
  set die_height $a0_die_height
  set core_height [expr {$die_height - 2 * $core_margin}]
  set row_count [expr {round($core_height / $row_height)}]
}
set core_width [expr {$die_width - 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Bank macro row
# Each bank is a pair of RAMs with their pin edges facing a common channel: the west RAM
# mirrored (MY), the east one as drawn (R0). Banks abut back to back from west to east.
# A RAM takes 311 sites (16.794 um), so that every RAM sits on the site grid and 74 nm
# lie between the backs of neighbouring banks. With 310 sites the 20 nm gap broke M4
# spacing between the RAMs' obstructions over their whole height.
set ram_master [[ord::get_db] findMaster fakeram_256x128]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set m4_spacing 0.04
set ram_sites [expr {int(ceil(($ram_width + $m4_spacing) / $site_width))}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  # Names from the netlist keep their escapes, as in g_bank\[3\].u_bank.u_sram_lo.u_macro.
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {g_bank\[(\d+)\]|u_bank_(\d+)} $name -> index other_index]} {
    error "no bank index in $name"
  }
  if {$index eq ""} {
    set index $other_index
  }
  dict lappend banks $index $inst
}
set bank_count [dict size $banks]

# The channel takes what the core width leaves after the RAMs.
set core_sites [expr {round($core_width / $site_width)}]
set channel_sites [expr {($core_sites - 2 * $bank_count * $ram_sites) / $bank_count}]
set end_sites [expr {($core_sites - $bank_count * (2 * $ram_sites + $channel_sites)) / 2}]
set bank_pitch [expr {(2 * $ram_sites + $channel_sites) * $site_width}]
set channel_width [expr {$channel_sites * $site_width + $ram_sites * $site_width - $ram_width}]
set channel_list [lrepeat $bank_count $channel_sites]

# D8C: the eight channels share A0's core width, about 9.4 um each where D8 had 14.5. Half
# of them fall under A0's M7 stripes whatever their order, so the style sets each channel's
# width in sites: 'row' keeps them equal, 'wide_under_stripes' gives the four under the
# stripes, which lose M7, 198 sites and the four between them 148.
if {$variant eq "d8c"} {
  set style [expr {[info exists ::env(FLOORPLAN_STYLE)] ? $::env(FLOORPLAN_STYLE) : "row"}]
  switch $style {
    row { set channel_list [lrepeat $bank_count $channel_sites] }
    wide_under_stripes { set channel_list {148 198 198 148 148 198 198 148} }
    default { error "no D8C floorplan style $style" }
  }
  if {[llength $channel_list] != $bank_count} {
    error "[llength $channel_list] channel widths for $bank_count banks"
  }
  set end_sites [expr {($core_sites - 2 * $bank_count * $ram_sites - [tcl::mathfunc::round [expr [join $channel_list +]]]) / 2}]
  if {$end_sites < 0} {
    error "the channels of style $style take [expr {-2 * $end_sites}] sites more than the core has"
  }
  set channel_sites [tcl::mathfunc::min {*}$channel_list]
  set channel_width [expr {$channel_sites * $site_width + $ram_sites * $site_width - $ram_width}]
  set bank_pitch [expr {$core_width / $bank_count}]
}
# west edge of bank INDEX in um
proc bank_west {index} {
  global core_x0 end_sites ram_sites channel_list site_width
  set sites $end_sites
  for {set other 0} {$other < $index} {incr other} {
    incr sites [expr {2 * $ram_sites + [lindex $channel_list $other]}]
  }
  return [expr {$core_x0 + $sites * $site_width}]
}

# A channel holds the M9 supply pair (4.8 um), two halos and the cells at the RAM pins.
# Below about 8 um the floorplan has to be drawn anew.
if {$channel_width < 8.0} {
  error [format "bank channels of %.2f um are too narrow" $channel_width]
}

# North strip of at least 20 um for host ingress; RAM origins sit on 2.16 um, a multiple
# of both the row height and the M4 pitch, so that the RAM pins fall on M4 tracks.
set north_strip 20.0
# D8C's north strip holds host ingress, much of the banks' datapath and the spare groups of
# the tiles whose rows begin just over the RAM row's halo. At 20 um (d8c-r3) the RAMs' halo
# ended 1.2 um below a tile border, and a spare group placed on those rows was legalized
# across it. One more step of the macro grid gives those tiles 3.4 um of rows.
if {$variant eq "d8c"} {
  set north_strip 22.0
}
set macro_halo_x 1.08
set macro_halo_y 2.16
set macro_grid 2.16
set ram_y [expr {floor(($core_y1 - $north_strip - $macro_halo_y - $ram_height) / $macro_grid) * $macro_grid}]
foreach index [lsort -integer [dict keys $banks]] {
  # The low half of the beat goes west, the high half east.
  set pair [lsort -decreasing -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $banks $index]]
  if {[llength $pair] != 2 || ![string match *_lo* [[lindex $pair 0] getName]]} {
    error "bank $index has no pair of lo and hi RAMs"
  }
  set west_x [bank_west $index]
  set east_x [expr {$west_x + ($ram_sites + [lindex $channel_list $index]) * $site_width}]
  place_macro -macro_name [[lindex $pair 0] getName] -location [list $west_x $ram_y] -orientation MY -exact
  place_macro -macro_name [[lindex $pair 1] getName] -location [list $east_x $ram_y] -orientation R0 -exact
}

# Queue RAMs
# Each queue RAM stands on the south edge under the bump column of one of the two eastern bank
# channels, centred on the channel's middle pair of M9 straps, with its pins facing west into
# egress. At the east end of the strip, 22 um east of the last bump column, the command queue
# RAM was fed through M8 alone and dropped 5.1% (r19).
set channel_centres {}
foreach index [lsort -integer [dict keys $banks]] {
  set west_x [bank_west $index]
  set sites [lindex $channel_list $index]
  lappend channel_centres [expr {$west_x + $ram_width + ($sites * $site_width + $ram_sites * $site_width - $ram_width) / 2}]
}
# D8C's queue RAMs stand under A0's two eastern bump columns, whose M9 pairs D8C keeps.
if {$variant eq "d8c"} {
  set channel_centres [lreplace $channel_centres end-1 end {*}[lrange $a0_bump_columns end-1 end]]
}
set queues [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set inst
  }]]
# The pins are 24 nm squares on M4 at the west edge. Their west edge lies 12 nm east of an
# M5 track, as in every placement that routed clean. With an M5 track over the pins'
# middle (r20) detailed routing left 94 markers along the pin edge.
set m5_offset 12
set m5_pitch 48
set pin_phase 12
set channel_index [expr {$bank_count - 1}]
foreach inst $queues {
  set width [microns [[$inst getMaster] getWidth]]
  set centred [expr {round(([lindex $channel_centres $channel_index] - $width / 2) / $site_width)}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4} {
    set queue_nm [expr {round(($centred + $step) * $site_width * 1000)}]
    if {($queue_nm - $m5_offset) % $m5_pitch == $pin_phase} {
      break
    }
  }
  place_macro -macro_name [$inst getName] -location [list [expr {$queue_nm / 1000.0}] $core_y0] -orientation R0 -exact
  incr channel_index -1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Rows, halos and taps
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -distance 25 -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Pins
set south_strip_top [expr {$ram_y - $macro_halo_y}]
set centre [expr {$die_width / 2}]
set pin_margin 4.0
set west_pins [get_ports {clk rst_n scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$core_y0 + $pin_margin}]-[expr {$south_strip_top - $pin_margin}]
set_io_pin_constraint -pin_names [get_ports mbr_*] -region bottom:$pin_margin-[expr {$centre - $pin_margin}]
set_io_pin_constraint -pin_names [get_ports eg_*] -region bottom:[expr {$centre + $pin_margin}]-[expr {$die_width - $pin_margin}]
set_io_pin_constraint -pin_names [get_ports hw_*] -region top:[expr {$centre - $die_width / 4}]-[expr {$centre + $die_width / 4}]

# D8F takes D8's pins from a table, since place_pins follows the netlist and moved 806 of
# D8F's 844 pins (d8f-r1), where D8F must fit D8's place on the chip.
if {[info exists ::env(PIN_TABLE)]} {
  set channel [open $::env(PIN_TABLE) r]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
  }
  close $channel
} else {
  place_pins -hor_layers M4 -ver_layers M5
}

# Signals route on M2 to M7; M1 holds the rails and the cell pins.
set_routing_layers -signal M2-M7

# Top-level bus reservation on M7
# A third of the M7 tracks is kept for a bus over the block, as one stripe on every inner
# bank boundary, over the backs of the RAMs. The channels, their power straps and the queue
# RAMs at the east end stay clear of them.
# D8C keeps A0's stripes, since the chip's bus crosses the slot on the same tracks.
set stripe_width [expr {$die_width / 3 / ($bank_count - 1)}]
if {$variant eq "d8c"} {
  foreach stripe $a0_stripes {
    create_obstruction -layer M7 -region [list {*}[lindex $stripe 0] 0 [lindex $stripe 1] $die_height]
  }
  set stripe_width [expr {[lindex $a0_stripes 0 1] - [lindex $a0_stripes 0 0]}]
} else {
  for {set boundary 1} {$boundary < $bank_count} {incr boundary} {
    set centre_x [expr {$core_x0 + $end_sites * $site_width + $boundary * $bank_pitch}]
    # edges halfway between M7 tracks (pitch 0.064, offset 0.016)
    set x0 [expr {round(($centre_x - $stripe_width / 2 + 0.016) / 0.064) * 0.064 - 0.016}]
    set x1 [expr {round(($centre_x + $stripe_width / 2 + 0.016) / 0.064) * 0.064 - 0.016}]
    create_obstruction -layer M7 -region [list $x0 0 $x1 $die_height]
  }
}

# Report
set report [open $flow_dir/floorplan/floorplan.txt w]
puts $report [format "%-28s %10.2f" cell_area_um2 $cell_area]
puts $report [format "%-28s %10.2f" macro_area_um2 $macro_area]
puts $report [format "%-28s %10.2f x %.2f" die_um $die_width $die_height]
puts $report [format "%-28s %10.2f x %.2f" core_um $core_width $core_height]
puts $report [format "%-28s %10.2f" utilization_pct [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-28s %10d" banks $bank_count]
puts $report [format "%-28s %10.3f" bank_pitch_um $bank_pitch]
puts $report [format "%-28s %10.3f" channel_um $channel_width]
if {$variant eq "d8c"} {
  puts $report [format "%-28s %10s" floorplan_style $style]
  puts $report [format "%-28s %10s" channel_sites [join $channel_list ,]]
}
puts $report [format "%-28s %10.3f" end_margin_um [expr {$end_sites * $site_width}]]
puts $report [format "%-28s %10.2f" ram_row_y_um $ram_y]
puts $report [format "%-28s %10.3f" m7_stripe_um $stripe_width]
puts $report [format "%-28s %10.2f" north_strip_um [expr {$core_y1 - $ram_y - $ram_height - $macro_halo_y}]]
puts $report [format "%-28s %10.2f" south_strip_um [expr {$ram_y - $macro_halo_y - $core_y0}]]
close $report

write_db $flow_dir/floorplan/floorplan.odb
write_def $flow_dir/floorplan/floorplan.def
