# B0 stepping: spare cells reconnected on A0's final database, metal only
source [file dirname [info script]]/../flow/corners.tcl
source [file dirname [info script]]/../flow/clock_report.tcl

set report_dir $flow_dir/eco
set final_dir $flow_dir/final
file mkdir $report_dir $final_dir

read_db $::env(B0_START)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Cells and their places
# Every instance, fill and taps included, with its master, place and orientation. The
# stage stops where the ECO would change any of them.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort -index 0 $places]
}

proc check_cells {before when} {
  global report_dir
  set after [cell_places]
  if {$after eq $before} {
    puts "cells unchanged $when: [llength $after] instances"
    return
  }
  set old {}
  foreach entry $before {
    dict set old [lindex $entry 0] [lrange $entry 1 end]
  }
  set new {}
  foreach entry $after {
    dict set new [lindex $entry 0] [lrange $entry 1 end]
  }
  set differences {}
  dict for {name place} $old {
    if {![dict exists $new $name]} {
      lappend differences "removed $name $place"
    } elseif {[dict get $new $name] ne $place} {
      lappend differences "changed $name $place -> [dict get $new $name]"
    }
  }
  dict for {name place} $new {
    if {![dict exists $old $name]} {
      lappend differences "added $name $place"
    }
  }
  set channel [open $report_dir/cell_differences.txt w]
  puts $channel [join $differences "\n"]
  close $channel
  fail "cells: [llength $differences] instances differ from A0 $when ([llength $before] before, [llength $after] after), first: [lindex $differences 0]"
}

set start_places [cell_places]

# Lookup of instances by their plain names, without fill and taps
set instances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  dict set instances [string map {\\ ""} [$inst getName]] $inst
}

# A glob on a plain instance name. Brackets of bus indices are taken literally.
proc find_instance {pattern} {
  set pattern [string map {\\ "" [ \\[ ] \\]} $pattern]
  set found [dict keys $::instances $pattern]
  if {[llength $found] != 1} {
    fail "instance pattern $pattern matches [llength $found] instances: [lrange $found 0 4]"
  }
  return [dict get $::instances [lindex $found 0]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
}

proc signal_iterms {inst} {
  return [lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set iterm
  }]
}

# Spare inventory
# A spare is an instance spare_NNN_ROLE whose master is of the role's kind. A gate is free
# while every input is on a tie net and its output drives nothing; the flop is free while
# its D is on a tie net, since its clock, scan input and QN scan load always stay.
set kind_masters {flop SDFH nand2 NAND2 nor2 NOR2 inv INV and2 AND2 aoi22 AOI22 oai22 OAI22 ao22 AO22 xor2 XOR2 buf BUF}
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z]+\d*)(_\d+)?$} [$inst getName] -> group kind]} {
    continue
  }
  if {![dict exists $kind_masters $kind]} {
    continue
  }
  if {![string match "[dict get $kind_masters $kind]x*" [[$inst getMaster] getName]]} {
    fail "spare [$inst getName] is a [[$inst getMaster] getName], not a $kind"
  }
  dict set spares [$inst getName] [list $kind $group]
}
if {![dict size $spares]} {
  fail "spares: the database holds no spare cells"
}

proc spare_is_free {inst} {
  set kind [lindex [dict get $::spares [$inst getName]] 0]
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "flop"} {
      if {$pin eq "D" && ![is_tie_net $net]} {
        return 0
      }
    } elseif {[$iterm isInputSignal]} {
      if {![is_tie_net $net]} {
        return 0
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 0
    }
  }
  return 1
}

set taken {}
proc nearest_free_spare {kind point} {
  lassign $point x y
  set best ""
  dict for {name entry} $::spares {
    if {[lindex $entry 0] ne $kind || [dict exists $::taken $name]} {
      continue
    }
    set inst [$::block findInst $name]
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    if {[spare_is_free $inst]} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "spares: no free $kind left"
  }
  return $best
}

# ECO lists
# spare NAME KIND, connect NAME/PIN NET, redrive NET NAME/PIN; NET is new:LABEL or
# pin:INSTANCE/PIN.
proc read_list {path} {
  set statements {}
  set channel [open $path r]
  set number 0
  foreach line [split [read $channel] "\n"] {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
    if {![llength $words]} {
      continue
    }
    set ok [switch -- [lindex $words 0] {
      spare {expr {[llength $words] == 3 && [dict exists $::kind_masters [lindex $words 2]]}}
      connect {expr {[llength $words] == 3 && [regexp {^[^/]+/[^/]+$} [lindex $words 1]] && [regexp {^(new|pin):.+} [lindex $words 2]]}}
      redrive {expr {[llength $words] == 3 && [regexp {^pin:.+} [lindex $words 1]] && [regexp {^[^/]+/[^/]+$} [lindex $words 2]]}}
      default {expr 0}
    }]
    if {!$ok} {
      fail "$path:$number: cannot read '[string trim $line]'"
    }
    lappend statements [list $number {*}$words]
  }
  close $channel
  return $statements
}

set changes $::env(B0_CHANGES)
set list_dir $::env(B0_LIST_DIR)
set lists {}
foreach change $changes {
  set found [glob -nocomplain $list_dir/change${change}_*.eco]
  if {[llength $found] != 1} {
    fail "change $change: [llength $found] lists in $list_dir"
  }
  dict set lists $change [lindex $found 0]
}

# Existing pin of pin:INSTANCE/PIN
proc existing_iterm {spec} {
  regexp {^pin:(.+)/([^/]+)$} $spec -> pattern pin
  set inst [find_instance $pattern]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$spec: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# Nets that carry the same signal as a net: the net and those behind its buffers or behind
# an even number of its inverters. A spare input may join any of them, so it taps a reset
# or enable tree at its nearest branch rather than at the root.
proc same_signal_nets {net} {
  set polarity [dict create $net 0]
  set queue [list $net]
  for {set index 0} {$index < [llength $queue] && [llength $queue] < 5000} {incr index} {
    set from [lindex $queue $index]
    foreach iterm [$from getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} $master]} {
        continue
      }
      set flip [string match INV* $master]
      foreach output [signal_iterms $inst] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && [$next getSigType] ne "CLOCK" && ![dict exists $polarity $next]} {
          dict set polarity $next [expr {[dict get $polarity $from] ^ $flip}]
          lappend queue $next
        }
      }
    }
  }
  return [dict keys [dict filter $polarity value 0]]
}

proc pin_points {nets} {
  set points {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lappend points [centre [$iterm getInst]]
    }
  }
  return $points
}

proc nearest_point {points point} {
  lassign $point x y
  set best ""
  foreach candidate $points {
    lassign $candidate cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

proc mean_point {points} {
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
               [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]]
}

# Choice of spares
# Each spare goes near what it joins: the nearest pin of each existing signal that it
# reads, the loads of a net that it drives again, and the other spares on its new nets.
# Spares start at the middle of the list's existing pins, then each takes the nearest free
# spare of its kind to the mean of its neighbours, three times over, so that chains of
# spares close up.
set chosen {}
set report [open $report_dir/spares.txt w]
foreach change $changes {
  set path [dict get $lists $change]
  set statements [read_list $path]
  dict set list_statements $change $statements
  set names {}
  set fixed {}
  set signals {}
  set label_members {}
  set start_points {}
  foreach statement $statements {
    lassign $statement number verb first second
    switch -- $verb {
      spare {
        if {[dict exists $names $first]} {
          fail "$path:$number: spare $first is declared twice"
        }
        dict set names $first $second
        dict set fixed $first {}
        dict set signals $first {}
      }
      connect {
        set name [lindex [split $first /] 0]
        if {[string match pin:* $second]} {
          set iterm [existing_iterm $second]
          if {[$iterm getNet] eq "NULL"} {
            fail "$path:$number: $second is on no net"
          }
          dict lappend signals $name [pin_points [same_signal_nets [$iterm getNet]]]
          lappend start_points [centre [$iterm getInst]]
        } else {
          dict lappend label_members $second $name
        }
      }
      redrive {
        set name [lindex [split $second /] 0]
        set net [[existing_iterm $first] getNet]
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            dict lappend fixed $name [centre [$iterm getInst]]
            lappend start_points [centre [$iterm getInst]]
          }
        }
      }
    }
  }
  foreach statement $statements {
    lassign $statement number verb first second
    if {$verb ne "spare"} {
      foreach object [list $first $second] {
        if {[regexp {^([^:/]+)/} $object -> name] && ![dict exists $names $name]} {
          fail "$path:$number: $name is not a spare of this list"
        }
      }
    }
  }
  if {![llength $start_points]} {
    fail "$path: the list joins no existing pin"
  }
  set middle [mean_point $start_points]
  set position {}
  dict for {name kind} $names {
    dict set position $name $middle
  }
  set outer_taken $taken
  for {set pass 0} {$pass < 3} {incr pass} {
    set taken $outer_taken
    set assignment {}
    dict for {name kind} $names {
      set here [dict get $position $name]
      set points [dict get $fixed $name]
      foreach signal_points [dict get $signals $name] {
        lappend points [nearest_point $signal_points $here]
      }
      dict for {label members} $label_members {
        if {$name in $members} {
          foreach other $members {
            if {$other ne $name} {
              lappend points [dict get $position $other]
            }
          }
        }
      }
      if {![llength $points]} {
        set points [list $middle]
      }
      set inst [nearest_free_spare $kind [mean_point $points]]
      dict set taken [$inst getName] $change
      dict set assignment $name $inst
      dict set position $name [centre $inst]
    }
  }
  dict set chosen $change $assignment

  puts $report "Change $change ([file tail $path])"
  puts $report [format "  %-14s %-6s %-22s %-22s %s" spare kind instance master "x,y (um)"]
  dict for {name inst} $assignment {
    lassign [centre $inst] x y
    puts $report [format "  %-14s %-6s %-22s %-22s %.2f,%.2f" $name [dict get $names $name] [$inst getName] \
      [[$inst getMaster] getName] [microns $x] [microns $y]]
  }
}

# Edits
# Used spares, hooks and their nets carry dont_touch in A0. It is lifted for the edit and
# put back after it.
set touched {}
set released {}
proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::released $object
  }
}

proc touch {net} {
  dict set ::touched [$net getName] 1
  release $net
}

proc attach {iterm net} {
  release [$iterm getInst]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  touch $net
  $iterm connect $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    fail "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

proc spare_iterm {change object} {
  lassign [split $object /] name pin
  set inst [dict get $::chosen $change $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    fail "change $change: [$inst getName] ([[$inst getMaster] getName]) has no signal pin $pin"
  }
  if {[lindex [dict get $::spares [$inst getName]] 0] eq "flop" && $pin ni {D QN}} {
    fail "change $change: the spare flop keeps its $pin, only D and QN may be used"
  }
  return $iterm
}

# Moves every pin of one net onto another and removes the first.
proc merge_into {from to} {
  foreach iterm [$from getITerms] {
    attach $iterm $to
  }
  dict unset ::touched [$from getName]
  if {[$from getWire] ne "NULL"} {
    odb::dbWire_destroy [$from getWire]
  }
  set ::released [lsearch -all -inline -not -exact $::released $from]
  odb::dbNet_destroy $from
}

set connections {}
global_route -start_incremental
foreach change $changes {
  set labels {}
  set statements [dict get $list_statements $change]

  # outputs onto new nets; the spare flop's QN keeps its scan net, which takes the label
  foreach statement $statements {
    lassign $statement number verb first second
    if {$verb ne "connect" || ![string match new:* $second]} {
      continue
    }
    set iterm [spare_iterm $change $first]
    if {![$iterm isOutputSignal]} {
      continue
    }
    if {[dict exists $labels $second]} {
      fail "change $change line $number: $second has two drivers"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set name eco_[string range $second 4 end]
      if {[$block findNet $name] ne "NULL"} {
        set name eco_${change}_[string range $second 4 end]
      }
      set net [new_net $name]
      attach $iterm $net
    } else {
      touch $net
    }
    dict set labels $second $net
  }

  # inputs
  foreach statement $statements {
    lassign $statement number verb first second
    if {$verb ne "connect"} {
      continue
    }
    set iterm [spare_iterm $change $first]
    if {[$iterm isOutputSignal]} {
      if {[string match pin:* $second]} {
        fail "change $change line $number: $first would drive an existing net, which needs redrive"
      }
      continue
    }
    if {![is_tie_net [$iterm getNet]]} {
      fail "change $change line $number: $first is connected twice"
    }
    if {[string match pin:* $second]} {
      set net [[existing_iterm $second] getNet]
      if {$net eq "NULL"} {
        fail "change $change line $number: $second is on no net"
      }
      set here [centre [$iterm getInst]]
      set best_distance ""
      foreach candidate [same_signal_nets $net] {
        foreach point [pin_points [list $candidate]] {
          set distance [expr {abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1])}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best_distance $distance
            set nearest $candidate
          }
        }
      }
      set net $nearest
    } elseif {[dict exists $labels $second]} {
      set net [dict get $labels $second]
    } else {
      fail "change $change line $number: nothing drives $second"
    }
    attach $iterm $net
  }

  # existing nets driven again
  # The old driver's output goes onto a net of its own with no other pin and no wire. It
  # is open as the lists ask, and the cell keeps a connection, so that a comparison of
  # netlists does not take it as removed.
  foreach statement $statements {
    lassign $statement number verb first second
    if {$verb ne "redrive"} {
      continue
    }
    set net [[existing_iterm $first] getNet]
    set old_driver [driver_of $net]
    if {$old_driver eq ""} {
      fail "change $change line $number: $first has no driver"
    }
    set old_name "[[$old_driver getInst] getName]/[[$old_driver getMTerm] getName]"
    release [$old_driver getInst]
    touch $net
    $old_driver disconnect
    $old_driver connect [new_net eco_[regsub -all {[^A-Za-z0-9_]+} [[$old_driver getInst] getName] _]_open]
    set iterm [spare_iterm $change $second]
    set own [$iterm getNet]
    if {$own eq "NULL"} {
      attach $iterm $net
    } else {
      foreach {label labelled} $labels {
        if {$labelled eq $own} {
          dict set labels $label $net
        }
      }
      merge_into $own $net
    }
    lappend connections [list $change redrive [$net getName] $old_name $second]
  }
  dict set change_labels $change $labels
}

# Every touched net that has pins has one driver.
dict for {name flag} $touched {
  set net [$block findNet $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    incr drivers [$iterm isOutputSignal]
  }
  foreach bterm [$net getBTerms] {
    incr drivers [expr {[$bterm getIoType] eq "INPUT"}]
  }
  if {$drivers != 1 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
    fail "net $name has $drivers drivers after the edit"
  }
}

# Connections of the used spares
foreach change $changes {
  puts $report "\nChange $change connections"
  puts $report [format "  %-30s %s" pin net]
  dict for {name inst} [dict get $chosen $change] {
    foreach iterm [signal_iterms $inst] {
      set net [$iterm getNet]
      puts $report [format "  %-30s %s" "$name/[[$iterm getMTerm] getName] ([$inst getName])" \
        [expr {$net eq "NULL" ? "-" : [$net getName]}]]
    }
  }
  foreach connection $connections {
    lassign $connection which verb net old_driver new_driver
    if {$which == $change} {
      puts $report "  redrive $net: from $old_driver, left open on a net of its own, to $new_driver"
    }
  }
}
close $report

if {[info exists ::env(B0_EDIT_HOOK)] && $::env(B0_EDIT_HOOK) ne ""} {
  source $::env(B0_EDIT_HOOK)
}
check_cells $start_places "after the edit"

# Routing of the touched nets, in the incremental session opened before the edit
# Wires of FIXED type would stall the router, so every signal wire is taken as ROUTED.
proc route_touched {label} {
  global block report_dir
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWireType] eq "FIXED"} {
      $net setWireType ROUTED
    }
  }
  set attempts 0
  set extra {}
  while 1 {
    if {$attempts > 0} {
      global_route -start_incremental
    }
    foreach name [concat [dict keys $::touched] $extra] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    set_thread_count 8
    set failed [catch {detailed_route -output_drc $report_dir/drc_$label.rpt -droute_time_limit 1800 -verbose 1} message]
    set_thread_count $::env(THREADS)
    if {!$failed} {
      break
    }
    # A pin without access on a net that was not touched can stop the route. That net's
    # wires are taken off too, and the route starts again.
    incr attempts
    set stuck {}
    foreach word [regexp -all -inline {[^\s,;:()'"]+} $message] {
      if {[$block findNet $word] ne "NULL"} {
        lappend stuck $word
      }
    }
    if {$attempts > 3 || ![llength $stuck]} {
      fail "detailed route: $message"
    }
    puts "detailed route stopped on [llength $stuck] nets, their wires are routed again: $stuck"
    lappend extra {*}$stuck
  }
  set violations 0
  if {[file exists $report_dir/drc_$label.rpt]} {
    set channel [open $report_dir/drc_$label.rpt r]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
  }
  return $violations
}

proc extract {label} {
  global report_dir platform_dir corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $report_dir/$label.spef
  # The kit's rules hold one model, so each corner reads the same extraction.
  foreach corner $corners {
    read_spef -corner $corner $report_dir/$label.spef
  }
}

# Pins of the new paths: outputs of the used spares and the spare flops' D
proc new_path_pins {} {
  set outputs {}
  set inputs {}
  dict for {change assignment} $::chosen {
    dict for {name inst} $assignment {
      foreach iterm [signal_iterms $inst] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend outputs [timer_pin $iterm]
        } elseif {[[$iterm getMTerm] getName] eq "D" && [lindex [dict get $::spares [$inst getName]] 0] eq "flop"} {
          lappend inputs [timer_pin $iterm]
        }
      }
    }
  }
  foreach inst $::hold_buffers {
    lappend outputs [timer_pin [$inst findITerm Y]]
  }
  return [list $outputs $inputs]
}

proc new_paths {delay scene {slack_max ""}} {
  lassign [new_path_pins] outputs inputs
  set options [list -path_delay $delay -scene $scene -group_path_count 10000 -endpoint_path_count 1]
  if {$slack_max ne ""} {
    lappend options -slack_max $slack_max
  }
  set paths {}
  if {[llength $outputs]} {
    lappend paths {*}[find_timing_paths -through $outputs {*}$options]
  }
  if {[llength $inputs]} {
    lappend paths {*}[find_timing_paths -to $inputs {*}$options]
  }
  return $paths
}

proc worst_of {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Hold on the new paths
# Each endpoint of a new path with less than 5 ps of hold at any corner gets the nearest
# free spare buffer in front of it, and the touched nets are routed again. Sign-off's own
# extraction has read a few picoseconds worse than ours, hence the margin. B0_HOLD_MARGIN
# sets another.
set hold_margin [expr {[info exists ::env(B0_HOLD_MARGIN)] ? $::env(B0_HOLD_MARGIN) : 5.0}]
set hold_buffers {}
set hold_records {}
set rounds 0
set violations 0
while 1 {
  set violations [route_touched $rounds]
  check_cells $start_places "after routing"
  write_def $final_dir/askim_rre.def
  write_db $final_dir/askim_rre.odb
  extract round_$rounds
  incr rounds
  set short {}
  foreach scene $corners {
    foreach path [new_paths min $scene $hold_margin] {
      set endpoint [get_full_name [get_property $path endpoint]]
      dict set short $endpoint [get_property $path slack]
    }
  }
  if {![dict size $short] || $rounds > 3} {
    break
  }
  set touched {}
  global_route -start_incremental
  dict for {endpoint slack} $short {
    regexp {^(.+)/([^/]+)$} $endpoint -> name pin
    set inst [dict get $instances $name]
    set iterm [$inst findITerm $pin]
    set buffer [nearest_free_spare buf [centre $inst]]
    dict set taken [$buffer getName] hold
    lappend hold_buffers $buffer
    set net [$iterm getNet]
    set delayed [new_net eco_hold_[llength $hold_buffers]]
    attach [$buffer findITerm A] $net
    attach [$buffer findITerm Y] $delayed
    attach $iterm $delayed
    lappend hold_records [format "  %-22s %-40s %8.1f ps" [$buffer getName] $endpoint $slack]
    puts [format "hold %.1f ps at %s: spare %s put in front" $slack $endpoint [$buffer getName]]
  }
}
if {[llength $hold_buffers]} {
  set report [open $report_dir/spares.txt a]
  puts $report "\nHold buffers (spare, endpoint, hold slack before)"
  puts $report [join $hold_records "\n"]
  close $report
}

foreach object $released {
  $object setDoNotTouch 1
}

# Views of B0
# The database and DEF were written before the last extraction. The netlists follow, with
# and without fill and taps.
write_verilog $final_dir/askim_rre.v
set physical [lsort -unique [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} continue
  [$inst getMaster] getName
}]]
write_verilog -remove_cells $physical $final_dir/askim_rre_logic.v
file copy -force $report_dir/round_[expr {$rounds - 1}].spef $final_dir/askim_rre.spef

# Timing in func mode
report_checks -path_delay max -scene ss -group_path_count 20 > $report_dir/paths_setup_ss.txt
report_checks -path_delay min -scene ff -group_path_count 20 > $report_dir/paths_hold_ff.txt
report_checks -path_delay min -scene ss -group_path_count 20 > $report_dir/paths_hold_ss.txt

set summary [open $report_dir/b0.txt w]
puts $summary [format "%-28s %10s" changes [join $changes ,]]
foreach scene $corners {
  puts $summary [format "%-28s %10.1f" setup_wns_${scene}_ps [worst_slack -max -scene $scene]]
  puts $summary [format "%-28s %10.1f" setup_tns_${scene}_ps [total_negative_slack -max -scene $scene]]
  puts $summary [format "%-28s %10.1f" hold_wns_${scene}_ps [worst_slack -min -scene $scene]]
  puts $summary [format "%-28s %10.1f" hold_tns_${scene}_ps [total_negative_slack -min -scene $scene]]
}
foreach scene $corners {
  puts $summary [format "%-28s %10.1f" new_setup_wns_${scene}_ps [worst_of [new_paths max $scene]]]
  puts $summary [format "%-28s %10.1f" new_hold_wns_${scene}_ps [worst_of [new_paths min $scene]]]
}

# The worst new paths, setup at SS and hold at FF
lassign [new_path_pins] outputs inputs
set channel [open $report_dir/paths_new.txt w]
close $channel
foreach {delay scene} {max ss min ff} {
  if {[llength $outputs]} {
    report_checks -through $outputs -path_delay $delay -scene $scene -format full_clock -digits 1 >> $report_dir/paths_new.txt
  }
  if {[llength $inputs]} {
    report_checks -to $inputs -path_delay $delay -scene $scene -format full_clock -digits 1 >> $report_dir/paths_new.txt
  }
}

# Paths through each net that a list drives again, such as the member_first hook's
set channel [open $report_dir/paths_redriven.txt w]
close $channel
foreach connection $connections {
  lassign $connection change verb name old_driver new_driver
  set hook [regsub {^u_} [lindex [split [lindex [split $old_driver /] 0] .] 0] ""]
  set pin [timer_pin [driver_of [$block findNet $name]]]
  foreach scene $corners {
    foreach delay {max min} {
      set slack [worst_of [find_timing_paths -through $pin -path_delay $delay -scene $scene -group_path_count 1000 -endpoint_path_count 1]]
      set kind [expr {$delay eq "max" ? "setup" : "hold"}]
      puts $summary [format "%-28s %10.1f" "${hook}_${kind}_${scene}_ps" $slack]
    }
  }
  report_checks -through $pin -path_delay max -scene ss -format full_clock -digits 1 >> $report_dir/paths_redriven.txt
  report_checks -through $pin -path_delay min -scene ff -format full_clock -digits 1 >> $report_dir/paths_redriven.txt
}

set used 0
dict for {change assignment} $chosen {
  incr used [dict size $assignment]
}
puts $summary [format "%-28s %10d" spares_used [expr {$used + [llength $hold_buffers]}]]
puts $summary [format "%-28s %10d" hold_buffers [llength $hold_buffers]]
puts $summary [format "%-28s %10d" nets_routed_rounds $rounds]
puts $summary [format "%-28s %10d" drc_violations $violations]
puts $summary [format "%-28s %10d" instances [llength $start_places]]
close $summary

# Spares used and left in each 25 um tile
# A group counts in the tile of its flop, since its cells can spill over a tile's edge.
set core [$block getCoreArea]
set group_tiles {}
dict for {name entry} $spares {
  lassign $entry kind group
  if {$kind eq "flop"} {
    lassign [[$block findInst $name] getLocation] x y
    dict set group_tiles $group [list [expr {int(([microns $x] - [microns [$core xMin]]) / 25.0)}] \
      [expr {int(([microns $y] - [microns [$core yMin]]) / 25.0)}]]
  }
}
set tiles {}
dict for {name entry} $spares {
  lassign $entry kind group
  set key [dict get $group_tiles $group]
  if {![dict exists $tiles $key]} {
    dict set tiles $key {groups {} used 0 left 0 flops_left 0}
  }
  dict set tiles $key groups [lsort -unique [concat [dict get $tiles $key groups] $group]]
  if {[spare_is_free [$block findInst $name]]} {
    dict set tiles $key left [expr {[dict get $tiles $key left] + 1}]
    if {$kind eq "flop"} {
      dict set tiles $key flops_left [expr {[dict get $tiles $key flops_left] + 1}]
    }
  } else {
    dict set tiles $key used [expr {[dict get $tiles $key used] + 1}]
  }
}
set channel [open $report_dir/spare_tiles.txt w]
puts $channel [format "%-8s %-8s %6s %6s %6s %10s" column row groups used left flops_left]
set total_groups 0
set total_used 0
set total_left 0
set total_flops 0
foreach key [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $tiles]]] {
  lassign $key column row
  set entry [dict get $tiles $key]
  puts $channel [format "%-8d %-8d %6d %6d %6d %10d" $column $row [llength [dict get $entry groups]] \
    [dict get $entry used] [dict get $entry left] [dict get $entry flops_left]]
  incr total_groups [llength [dict get $entry groups]]
  incr total_used [dict get $entry used]
  incr total_left [dict get $entry left]
  incr total_flops [dict get $entry flops_left]
}
puts $channel [format "%-17s %6d %6d %6d %10d" "total ([dict size $tiles] tiles)" $total_groups $total_used $total_left $total_flops]
close $channel
