# RAM clock gates and RAM paths of one corner (CORNERS) on a final layout
source [file dirname [info script]]/../flow/corners.tcl
source [file dirname [info script]]/../flow/clock_report.tcl

set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  puts "FAIL input: one corner a session, not $corners"
  exit 1
}
foreach file [list $::env(CHECK_DESIGN) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
  if {![file readable $file]} {
    puts "FAIL input: $file cannot be read"
    exit 1
  }
}

# Layout and timing
read_db $::env(CHECK_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
set block [ord::get_db_block]
set period [get_property [get_clocks clk] period]

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc tenths {fields} {
  return [lmap field $fields {expr {[string is double -strict $field] && ![string is integer -strict $field] ? [format %.1f $field] : $field}}]
}

# Worst path of one side (max or min) into (-to) or out of (-from) a set of pins, as
# {slack_ps macro_pin other_end}, or {} when no constrained path is found
proc worst_path {direction pins side} {
  set ends [sta::find_timing_paths $direction $pins -path_delay $side \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set worst {}
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    if {[llength $worst] && $slack >= [lindex $worst 0]} {
      continue
    }
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [$end pin]]
    if {$direction eq "-to"} {
      set worst [list $slack [file tail $finish] $start]
    } else {
      set worst [list $slack [file tail $start] $finish]
    }
  }
  return $worst
}

# Clock pins of the RAMs and the gate that drives each
# The regfile's write inputs are timed at wclk and its read inputs at rclk.
set related_inputs {
  clk  {ce_in we_in addr_in wd_in}
  wclk {wen_in waddr_in wdata_in wmask_in}
  rclk {ren_in raddr_in}
}
set macros {}
set gates {}
set unread {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![dict exists $related_inputs $pin_name]} {
      continue
    }
    set driver ""
    if {[$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      lappend unread "gate: [plain_name $inst]/$pin_name is not driven by a clock gate"
      continue
    }
    lappend gates [list $driver $inst $pin_name]
  }
}
if {[llength $macros] == 0} {
  lappend unread "rams: no RAM in [$block getName]"
}

# Gating checks, clock arrivals and lead of each gate
set gate_rows {}
set figures {}
foreach gate $gates {
  lassign $gate icg macro pin_name
  set gate_name [plain_name $icg]
  set macro_name [plain_name $macro]
  set row [list $gate_name $macro_name/$pin_name]
  foreach side {max min} class {gating_setup gating_hold} {
    set worst [worst_path -to [get_pins $gate_name/ENA] $side]
    if {![llength $worst]} {
      lappend unread "$class: no path to $gate_name/ENA"
      lappend row -
      continue
    }
    lappend row [lindex $worst 0]
    dict lappend figures $class [list [lindex $worst 0] "$gate_name/ENA from [lindex $worst 2]"]
  }

  if {[catch {clock_arrival [get_pins $gate_name/CLK] $corner} gate_time]
      || [catch {clock_arrival [get_pins $macro_name/$pin_name] $corner} pin_time]} {
    lappend unread "clock: no rising arrival at $gate_name or $macro_name/$pin_name"
    lappend gate_rows [concat $row - - - -]
    continue
  }
  set nets {}
  foreach iterm [$macro getITerms] {
    set bus [regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] ""]
    if {$bus in [dict get $related_inputs $pin_name] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set registers [registers_from $nets backward]
  if {[llength $registers] == 0} {
    lappend unread "lead: no register launches into $macro_name at $pin_name"
    lappend gate_rows [concat $row $gate_time $pin_time 0 -]
    continue
  }
  set register_time [mean [lmap register $registers {clock_arrival [timer_pin [clock_iterm $register]] $corner}]]
  set lead [expr {$register_time - $pin_time}]
  lappend row $gate_time $pin_time [llength $registers] $lead
  dict lappend figures lead [list $lead "$macro_name/$pin_name"]
  lappend gate_rows $row
}

# Paths into and out of each RAM
set ram_rows {}
foreach macro $macros {
  set macro_name [plain_name $macro]
  set inputs {}
  set outputs {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins $macro_name/[[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin
    } elseif {![dict exists $related_inputs [[$iterm getMTerm] getName]]} {
      lappend inputs $pin
    }
  }
  set row [list $macro_name]
  foreach {direction pins side class} [list -to $inputs max into_setup -to $inputs min into_hold \
                                            -from $outputs max out_setup -from $outputs min out_hold] {
    set worst {}
    if {[llength $pins]} {
      set worst [worst_path $direction $pins $side]
    }
    if {![llength $worst]} {
      lappend unread "$class: no path [string range $direction 1 end] $macro_name"
      lappend row - -
      continue
    }
    lassign $worst slack macro_pin other_end
    lappend row $slack [regsub {\[[0-9]+\]$} $macro_pin ""]
    if {$direction eq "-to"} {
      dict lappend figures $class [list $slack "$macro_name/$macro_pin from $other_end"]
    } else {
      dict lappend figures $class [list $slack "$macro_name/$macro_pin to $other_end"]
    }
  }
  lappend ram_rows $row
}

# Tables
set lines [list [format "Corner %s, clock period %.0f ps, %d RAMs, %d RAM clock gates" \
  [string toupper $corner] $period [llength $macros] [llength $gates]]]
lappend lines "" [format "%-52s %-44s %8s %8s %8s %8s %9s %6s" \
  gate ram_clock_pin setup hold gate_clk pin_clk registers lead]
foreach row $gate_rows {
  lappend lines [format "%-52s %-44s %8s %8s %8s %8s %9s %6s" {*}[tenths $row]]
}
lappend lines "" [format "%-40s %10s %-9s %10s %-9s %10s %-10s %10s %-10s" \
  ram into_setup at into_hold at out_setup at out_hold at]
foreach row $ram_rows {
  lappend lines [format "%-40s %10s %-9s %10s %-9s %10s %-10s %10s %-10s" {*}[tenths $row]]
}

# Worst of each class
set classes {gating_setup gating_hold into_setup into_hold out_setup out_hold}
lappend lines "" "worst of each class (ps)"
set failed 0
foreach class $classes {
  if {![dict exists $figures $class]} {
    lappend unread "$class: no figure at all"
    continue
  }
  set worst [lindex [lsort -real -index 0 [dict get $figures $class]] 0]
  lappend lines [format "%-14s %8.1f  %s" $class {*}$worst]
  foreach figure [dict get $figures $class] {
    if {[lindex $figure 0] < 0} {
      puts [format "FAIL %s %s: %.1f ps at %s" $class $corner {*}$figure]
      set failed 1
    }
  }
}
if {[dict exists $figures lead]} {
  set leads [lsort -real -index 0 [dict get $figures lead]]
  lappend lines [format "%-14s %8.1f  %s" lead_min {*}[lindex $leads 0]]
  lappend lines [format "%-14s %8.1f  %s" lead_max {*}[lindex $leads end]]
}

set out [open $::env(CHECK_OUT) w]
puts $out [join $lines "\n"]
close $out

foreach reason $unread {
  puts "FAIL unread $corner: $reason"
}
if {$failed || [llength $unread]} {
  exit 1
}
puts "PASS ram_gate_timing $corner: [llength $gates] gates and [llength $macros] RAMs, no negative slack"
