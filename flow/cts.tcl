source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_report.tcl

read_db $flow_dir/place/place.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7*}
set block [ord::get_db_block]

# The tree is routed on M5 and above, where wires have about a third of the resistance
# that the platform's average clock wire assumes.
set_wire_rc -clock -layer M5

# The clock gates and the ECO tie hooks stay as synthesis wrote them, once the clock
# gates have been moved below.
set channel [open $flow_dir/synth/dont_touch.txt r]
set kept [lmap name [split [string trim [read $channel]] "\n"] { if {$name eq ""} continue; set name }]
close $channel
unset_dont_touch [get_cells $kept]

# Port buffers
# Every port that switches meets a buffer first. Case analysis hides scan_en from
# buffer_ports, so its buffer goes in by hand.
buffer_ports
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_buffer -net_name scan_en_buffered

# Held port nets
# In d8f-r1 setup repair merged the buffer of hw_tvalid into the gate behind it, and
# sign-off found the port meeting logic directly. Holding each port's own net keeps its
# buffer, which repair may still size. The scan ports are left free, since the chains are
# stitched again below.
if {[info exists ::env(KEEP_PORT_BUFFERS)]} {
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {![string match scan_* [get_full_name $port]]} {
      set_dont_touch [get_nets -of_objects $port]
    }
  }
}

# Floorplan figures from the RAM row
set core_y1 [microns [[$block getCoreArea] yMax]]
set rams [lsort -real -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]
}]]
set channel_x {}
foreach {west east} $rams {
  lappend channel_x [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
}
set ram_y0 [lindex $rams 0 2]
set ram_y1 [lindex $rams 0 3]
set macro_halo_y 2.16
set row_height 0.27

# Macro clock pins off the tree
# The tree builder would balance the RAMs and queue RAMs with the registers. They are
# hung on the tree afterwards, ahead of the registers that feed them.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set macro_clock_pins [lmap iterm [$clock_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  set iterm
}]
foreach iterm $macro_clock_pins {
  $iterm disconnect
}

# Macro clock gates
# A clock gate whose gated clock reaches macro clock pins alone (D8L's RAM gates) goes with
# its macro: it leaves the tree here, and below its macro's buffer clocks it, beside the pins
# that it drives, so that the macro keeps its lead over its registers.
set macro_gates {}
set macro_gate_pins {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {![llength $loads]} continue
  if {[llength [lmap iterm $loads { if {[[[$iterm getInst] getMaster] isBlock]} continue; set iterm }]]} continue
  lappend macro_gates $inst
  foreach iterm $loads {
    dict set macro_gate_pins $iterm $inst
  }
  [$inst findITerm CLK] disconnect
}

# Clock gates beside their registers
# Placement leaves a gate near the logic of its enable, up to 200 um from its registers.
# It is moved to the middle of its registers, so that the tree behind it stays short and
# the gate is clocked only a little ahead of the free registers.
set gates [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $macro_gates} continue
  set inst
}]
foreach gate $gates {
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  $gate setLocation [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]] [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
}

# A trunk buffer NAME_buffer driving the net NAME; a netlist may not give both one name.
proc add_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [dbu $x] [dbu [expr {floor($y / $::row_height) * $::row_height}]]
  $inst setPlacementStatus PLACED
  return $output
}

# Trunk
# The clock enters on the west edge beside the south strip. A spine runs east along the
# top of the south strip, just under the RAM row's halo, and splits in halves down to a
# tap at the foot of each bank channel, so that every tap lies at the same depth and
# about the same wire length from the root. Each branch of a split has its own driver
# at the split, so that no buffer drives more than one long wire. The middle of the
# spine also feeds a branch up the bank channel nearest the host pins to a tap in the
# north strip, at the same depth.
# Trunk, tap, tree and macro clock buffers are SLVT. With LVT ones the port registers lay
# up to 37.0 ps from their mean at SS after routing (r16), with SLVT 27.4 ps (r17), and the
# mean insertion fell from 454 to 423 ps. Pad and delay buffers stay LVT, since they are
# there for their delay.
set trunk_cell BUFx16f_ASAP7_75t_SL
set tap_cell BUFx12f_ASAP7_75t_SL
set pin_box [$clock_port getBBox]
set pin_x [microns [$pin_box xMax]]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set spine_y [expr {$ram_y0 - $macro_halo_y - 2 * $row_height}]
set spine_middle [expr {([lindex $channel_x 0] + [lindex $channel_x end]) / 2}]
set root [add_buffer clock_root $trunk_cell [expr {$pin_x + 1.0}] $pin_y $clock_net]
set spine [add_buffer clock_feed $trunk_cell [expr {($pin_x + $spine_middle) / 2}] [expr {($pin_y + $spine_y) / 2}] $root]

set taps {}
proc split_spine {input x0 xs} {
  global trunk_cell tap_cell spine_y taps channel_x
  if {[llength $xs] == 1} {
    set index [lsearch -real $channel_x $xs]
    dict set taps $index [add_buffer clock_tap_$index $tap_cell $xs $spine_y $input]
    return
  }
  set half [expr {[llength $xs] / 2}]
  foreach part [list [lrange $xs 0 $half-1] [lrange $xs $half end]] {
    set x [expr {([lindex $part 0] + [lindex $part end]) / 2}]
    if {[llength $part] > 1} {
      split_spine [add_buffer clock_spine_[expr {round($x)}] $trunk_cell $x0 $spine_y $input] $x $part
    } else {
      split_spine $input $x0 $part
    }
  }
}
split_spine $spine $spine_middle $channel_x

set host_x {}
foreach bterm [$block getBTerms] {
  if {[string match hw_* [$bterm getName]]} {
    lappend host_x [microns [[$bterm getBBox] xMin]]
  }
}
set north_channel [lindex [lsort -real -index 1 [lmap x $channel_x {list $x [expr {abs($x - [mean $host_x])}]}]] 0 0]
set station [add_buffer clock_north_0 $trunk_cell $spine_middle $spine_y $spine]
set station [add_buffer clock_north_1 $trunk_cell $north_channel $spine_y $station]
dict set taps north [add_buffer clock_tap_north $tap_cell $north_channel [expr {($ram_y1 + $core_y1) / 2}] $station]

# Sinks to taps
# Registers and clock gates in the north strip hang on the north tap, all others on the
# tap of the nearest bank channel.
set sinks [lmap iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getName] eq "clock_root_buffer"} continue
  set iterm
}]
foreach iterm $sinks {
  lassign [[$iterm getInst] getLocation] x y
  if {[microns $y] > $ram_y1} {
    set tap north
  } else {
    set tap [lsearch -real $channel_x [lindex [lsort -real -index 1 [lmap channel $channel_x {list $channel [expr {abs($channel - [microns $x])}]}]] 0 0]]
  }
  $iterm disconnect
  $iterm connect [dict get $taps $tap]
}
set_dont_touch [get_cells $kept]
detailed_placement

# Trees behind the clock gates first, so that the trees under the taps see how late
# each gate's registers lie behind it and clock the gate that much earlier.
set tree_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets [lmap gate $gates {[[$gate findITerm GCLK] getNet] getName}] -buf_list $tree_cells -max_skew 10
clock_tree_synthesis -clk_nets [lmap net [dict values $taps] {$net getName}] -buf_list $tree_cells -max_skew 10
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers under each tap, found down the tree
proc tap_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend found [timer_pin $iterm]
      } elseif {![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc tap_latency {tap} {
  return [mean [lmap pin [dict get $::tap_pins $tap] {get_property $pin arrival_max_rise}]]
}

# Taps in step
# The trees under the taps differ in depth with their registers and gates. Each tap that
# is early against the latest is delayed by buffers at its input until it is within half
# a buffer of it.
set pad_cell BUFx4_ASAP7_75t_L
set tap_pins {}
dict for {tap net} $taps {
  dict set tap_pins $tap [tap_registers $net]
}
set latest [tcl::mathfunc::max {*}[lmap tap [dict keys $taps] {tap_latency $tap}]]
set pads {}
dict for {tap net} $taps {
  set buffer [[$net getFirstOutput] getInst]
  lassign [$buffer getLocation] x y
  set step 0.0
  set count 0
  while {$latest - [tap_latency $tap] > $step / 2 && $count < 20} {
    set before [tap_latency $tap]
    insert_buffer -buffer_cell $pad_cell -load_pins [get_pins [$buffer getName]/A] \
      -buffer_name clock_pad_$tap -net_name clock_padded_$tap -location [list [microns $x] [microns $y]]
    set step [expr {[tap_latency $tap] - $before}]
    incr count
  }
  dict set pads $tap $count
}
detailed_placement
estimate_parasitics -placement

# Macros on the tree
# Each RAM and queue RAM takes its clock from the tap of its bank channel, the earliest
# point of the tree near it, through its own buffer at its clock pin. Buffers are added
# ahead of that one until the pin is about 50 ps ahead of the registers that feed the
# macro. The lead meets the macros' 50 ps input hold with no delay cells on the data,
# and the read data reaches its registers that much earlier.
set macro_lead 50.0
set hang_cell BUFx12f_ASAP7_75t_SL
set delay_cell BUFx4_ASAP7_75t_L
set hung {}
foreach iterm [concat $macro_clock_pins [dict keys $macro_gate_pins]] {
  dict lappend hung [$iterm getInst] $iterm
}
set leads {}
dict for {macro pins} $hung {
  set registers [launching_registers $macro]
  set target [expr {[mean [lmap register $registers {get_property [timer_pin [clock_iterm $register]] arrival_max_rise}]] - $macro_lead}]
  set pin_box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set tap [lsearch -real $channel_x [lindex [lsort -real -index 1 [lmap channel $channel_x {list $channel [expr {abs($channel - [microns $pin_x])}]}]] 0 0]]

  set name [string map {\\ "" . _ \[ _ \] ""} [$macro getName]]_clock
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $hang_cell] ${name}_buffer]
  [$inst findITerm A] connect [dict get $taps $tap]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  foreach pin $pins {
    if {[dict exists $macro_gate_pins $pin]} {
      set gate [dict get $macro_gate_pins $pin]
      if {[[$gate findITerm CLK] getNet] eq "NULL"} {
        set gate_cell [get_cells [string map {\\ ""} [$gate getName]]]
        unset_dont_touch $gate_cell
        [$gate findITerm CLK] connect $output
        set_dont_touch $gate_cell
        set gate_box [$pin getBBox]
        $gate setLocation [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}] [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]
      }
    } else {
      $pin connect $output
    }
  }
  $inst setLocation $pin_x $pin_y
  $inst setPlacementStatus PLACED
  estimate_parasitics -placement

  set count 0
  while {[get_property [timer_pin [lindex $pins 0]] arrival_max_rise] < $target - 8.0 && $count < 16} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins ${name}_buffer/A] -buffer_name ${name}_delay \
      -net_name ${name}_delayed -location [list [microns $pin_x] [microns $pin_y]]
    estimate_parasitics -placement
    incr count
  }
  dict set leads $macro [list $target $count]
}
detailed_placement
estimate_parasitics -placement

# Scan chains in tree order
# Stitched by place alone, neighbours in a chain often hang on different leaves of the
# tree, and every such step with a later capture needs hold cells, in shift and in
# capture. Each chain keeps its flops, but takes them leaf by leaf: the leaves in the
# order of the chain's own walk, the flops of a leaf in their old order.
set chain_count 8
set scan_repeaters {}

proc next_in_chain {net} {
  global scan_repeaters
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        dict set scan_repeaters $inst 1
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set net $scan_in
  while {[set flop [next_in_chain $net]] ne "" && [llength $members] < 100000} {
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
  }

  set leaves {}
  set index 0
  foreach flop $members {
    dict lappend leaves [[$flop findITerm CLK] getNet] [list $index $flop]
    incr index
  }
  set ranked [lmap {leaf items} $leaves {
    list [mean [lmap item $items {lindex $item 0}]] [lmap item $items {lindex $item 1}]
  }]
  set order [concat {*}[lmap item [lsort -real -index 0 $ranked] {lindex $item 1}]]

  set previous $scan_in
  foreach flop $order {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  $scan_out disconnect
  $scan_out connect $previous
}

# Repeaters that fed the old scan steps alone now drive nothing.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [dict keys $scan_repeaters] {
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]] == 0 && [llength [lmap iterm [$output getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]] == 0} {
      dict unset scan_repeaters $inst
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set removed 1
    }
  }
}

# Scan input buffers
# The walk above takes each scan_in port buffer for a repeater and removes it, so that the
# port net runs to wherever the chain's new first flop lies: 110 um to scan_in[5] in D8,
# whose Liberty pin then read 23.5 fF and missed flat timing by 15 ps. D8 gets a buffer
# back at each scan_in pin, kept from repair, which moved such buffers away. A0 keeps the
# layout it was released with.
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "a0"}]
if {$variant ne "a0"} {
  set core_x0 [microns [[$block getCoreArea] xMin]]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set box [$bterm getBBox]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_ports [$bterm getName]]] \
      -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain \
      -location [list $core_x0 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set_dont_touch [get_cells scan_in_buffer_*]
}
estimate_parasitics -placement

# scan_en tree
# Case analysis holds scan_en constant in both modes, and repair leaves such a net as it
# is. With the case lifted its net is buffered for slew and load like any other. Repair
# alone left the test enables of the kept clock gates on long wires, so each gets a buffer
# of its own beside it first. Added after the repair, those buffers' inputs reached sign-off
# at 0.332 ns of slew against 0.32 (r18).
unset_case_analysis [get_ports scan_en]
foreach gate [concat $gates $macro_gates] {
  set cell [get_cells [string map {\\ ""} [$gate getName]]]
  lassign [$gate getLocation] x y
  unset_dont_touch $cell
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [timer_pin [$gate findITerm SE]] \
    -buffer_name scan_en_gate_buffer -net_name scan_en_gate -location [list [microns $x] [microns $y]]
  set_dont_touch $cell
}
repair_design -slew_margin 10 -cap_margin 10

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_clock_figures $flow_dir/cts/clock_tree.txt
report_checks -path_delay min -group_path_count 2000 -format end > $flow_dir/cts/hold_before_repair.txt

# Repair at the slow corner for setup and at the fast and typical ones for hold. Setup
# repair leaves the tree as built, so that the port registers and the macros keep
# their arrivals. Slew, load, setup and hold keep a margin for what routing adds: with none,
# setup came out at +1.0 ps after routing.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 20 -skip_last_gasp
repair_timing -hold -hold_margin 10
detailed_placement
global_connect
check_placement

# Results
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 > $flow_dir/cts/paths_setup.txt
report_checks -path_delay min -group_path_count 10 > $flow_dir/cts/paths_hold.txt
report_clock_latency > $flow_dir/cts/latency.txt
write_clock_figures $flow_dir/cts/clock.txt
set report [open $flow_dir/cts/cts.txt w]
puts $report [format "%-24s %10.1f" wns_ps [worst_slack -max]]
puts $report [format "%-24s %10.1f" tns_ps [total_negative_slack -max]]
puts $report [format "%-24s %10.1f" hold_wns_ps [worst_slack -min]]
puts $report [format "%-24s %10.1f" hold_tns_ps [total_negative_slack -min]]
dict for {tap count} $pads {
  puts $report [format "%-24s %10d %6d registers" pads_tap_$tap $count [llength [dict get $tap_pins $tap]]]
}
close $report

write_db $flow_dir/cts/cts.odb
write_def $flow_dir/cts/cts.def
