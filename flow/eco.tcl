source [file dirname [info script]]/corners.tcl

read_db $flow_dir/route/route.odb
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

# Parasitics of the routed wires, one set for every corner
proc extract {name} {
  global flow_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/eco/$name.spef
  read_spef $flow_dir/eco/$name.spef
}

proc figures {} {
  return [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}

# Connections of every net, to find the wires that a repair leaves stale
proc connections {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $x $y [[[$iterm getInst] getMaster] getName]
    }]
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

extract routed
set before [figures]
report_checks -path_delay max -group_path_count 10 > $flow_dir/eco/paths_setup_before.txt
report_checks -path_delay min -group_path_count 10 > $flow_dir/eco/paths_hold_before.txt

# Hold from the input ports
# Sign-off times an input from the clock pin of the register nearest the mean arrival,
# with the early derate on that pin's whole tree, and read scan_in[1] to its first flop
# 12 ps worse than we do (-3.5 ps against +8.8 ps at FF, r18). Each input's paths keep
# 25 ps of hold in hand, by a buffer at a time in front of the register. With 20 ps,
# sign-off read +9.1 ps at mbr_tdata[102] (r19), and the queue RAMs' move of r20 put the
# member port registers 10 ps later against the mean.
set port_hold_margin 25.0

proc port_hold_pins {margin} {
  set pins {}
  foreach port [all_inputs -no_clocks] {
    foreach path [find_timing_paths -from $port -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      lappend pins [get_full_name [get_property $path endpoint]]
    }
  }
  return [lsort -unique $pins]
}

# With a setup margin, a port's hold buffer goes on the pin nearest the register, along the
# port's shortest path, through which setup keeps the margin after the buffer's 25 ps. In
# d8f-r4 two hold buffers at a D pin took 44 ps from the host port's slot decode.
proc port_hold_point {endpoint} {
  global setup_goal
  set path [lindex [find_timing_paths -from [all_inputs -no_clocks] -to [get_pins $endpoint] -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    return $endpoint
  }
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input" || [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} {
      continue
    }
    if {[get_property $pin slack_max] >= $setup_goal + 25.0} {
      return [get_full_name $pin]
    }
  }
  return $endpoint
}

proc port_hold_repair {margin} {
  global setup_goal
  set added 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set pins [port_hold_pins $margin]
    if {[llength $pins] == 0} {
      break
    }
    if {$setup_goal > 0} {
      set pins [lsort -unique [lmap pin $pins {port_hold_point $pin}]]
    }
    foreach pin $pins {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] -buffer_name port_hold -net_name port_hold
      incr added
    }
  }
  return $added
}

# Repair rounds
# Each round repairs setup and hold on the extracted wires, legalizes, routes again the
# nets whose pins were added, moved, resized or rewired, and extracts once more. Hold
# keeps 5 ps in hand, since sign-off's own extraction has read a few picoseconds worse.
# The rounds end when both meet or a round gains nothing.
set hold_margin 5.0

# Setup margin of D8F
# In d8f-r1 hold repair took setup from +35.1 to +19.0 ps, and sign-off read 7 ps less
# again. With a margin, setup repair aims at it and hold repair keeps that much setup
# slack where it pads a path.
set setup_goal 0
set setup_options {}
if {[info exists ::env(ECO_SETUP_MARGIN_PS)]} {
  set setup_goal $::env(ECO_SETUP_MARGIN_PS)
  set setup_options [list -setup_margin $setup_goal]
}

set rounds 0
set current $before
set port_buffers 0
while {$rounds < 3 && ([lindex $current 0] < $setup_goal || [lindex $current 2] < $hold_margin || [llength [port_hold_pins $port_hold_margin]])} {
  set start [connections]
  global_route -start_incremental
  repair_timing -setup {*}$setup_options -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin {*}$setup_options
  incr port_buffers [port_hold_repair $port_hold_margin]
  detailed_placement
  set changed 0
  dict for {name pins} [connections] {
    if {![dict exists $start $name] || [dict get $start $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  global_route -end_incremental
  set_thread_count 8
  detailed_route -output_drc $flow_dir/eco/drc_$rounds.rpt -droute_time_limit 1800 -verbose 1
  set_thread_count $::env(THREADS)
  incr rounds
  extract round_$rounds
  set previous $current
  set current [figures]
  puts "round $rounds: $changed nets routed again, setup [lindex $current 0] ps, hold [lindex $current 2] ps"
  if {[lindex $current 0] <= [lindex $previous 0] && [lindex $current 2] <= [lindex $previous 2]} {
    break
  }
}

set violations 0
set drc_file $flow_dir/eco/drc_[expr {$rounds - 1}].rpt
if {$rounds == 0} {
  set drc_file $flow_dir/route/drc.rpt
}
if {[file exists $drc_file]} {
  set channel [open $drc_file r]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}

report_checks -path_delay max -group_path_count 10 > $flow_dir/eco/paths_setup.txt
report_checks -path_delay min -group_path_count 10 > $flow_dir/eco/paths_hold.txt
write_db $flow_dir/eco/eco.odb
write_def $flow_dir/eco/eco.def

set report [open $flow_dir/eco/eco.txt w]
foreach {label values} [list routed $before eco $current] {
  lassign $values wns tns hold_wns hold_tns
  puts $report [format "%-24s %10.1f" ${label}_wns_ps $wns]
  puts $report [format "%-24s %10.1f" ${label}_tns_ps $tns]
  puts $report [format "%-24s %10.1f" ${label}_hold_wns_ps $hold_wns]
  puts $report [format "%-24s %10.1f" ${label}_hold_tns_ps $hold_tns]
}
puts $report [format "%-24s %10d" rounds $rounds]
puts $report [format "%-24s %10d" port_hold_buffers $port_buffers]
puts $report [format "%-24s %10d" drc_violations $violations]
close $report
