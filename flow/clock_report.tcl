# Clock figures for the run records, sourced by the stages from the clock tree on

# Timer pin of a database pin
proc timer_pin {iterm} {
  return [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# Rising-edge arrival at a clock pin in one scene, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk rclk wclk}} {
      return $iterm
    }
  }
  return ""
}

# Registers within reach of a set of nets through logic, forward (loads) or back (drivers)
proc registers_from {nets direction {depth 12}} {
  set found {}
  set seen {}
  set level 0
  while {[llength $nets] && $level < $depth} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set input [$iterm isInputSignal]
        if {($direction eq "forward") != $input} {
          continue
        }
        if {[is_register $inst]} {
          if {$iterm ne [clock_iterm $inst]} {
            dict set found $inst 1
          }
        } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
          foreach other [$inst getITerms] {
            if {[$other isInputSignal] != $input && [$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
    incr level
  }
  return [dict keys $found]
}

# Registers that take a port directly or through logic, or drive one so
proc port_registers {} {
  set block [ord::get_db_block]
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    # scan_en is constant in every mode
    if {$net eq "NULL" || [$bterm getName] in {clk scan_en} || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs $net
    } else {
      lappend outputs $net
    }
  }
  return [lsort -unique [concat [registers_from $inputs forward] [registers_from $outputs backward]]]
}

# Registers that launch the data into a macro's inputs
proc launching_registers {macro} {
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL" && [clock_iterm $macro] ne $iterm} {
      lappend nets [$iterm getNet]
    }
  }
  return [registers_from $nets backward]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Insertion delay, skew at the port registers and the macros' lead over their registers
proc write_clock_figures {file} {
  set block [ord::get_db_block]
  set report [open $file w]

  set latencies {}
  foreach inst [$block getInsts] {
    if {[is_register $inst]} {
      lappend latencies [get_property [timer_pin [clock_iterm $inst]] arrival_max_rise]
    }
  }
  puts $report [format "%-34s %8.1f %8.1f %8.1f" "insertion_ps_slow_min_mean_max" \
    [tcl::mathfunc::min {*}$latencies] [mean $latencies] [tcl::mathfunc::max {*}$latencies]]

  set port_pins [lmap inst [port_registers] {timer_pin [clock_iterm $inst]}]
  foreach scene {ss tt ff} {
    set times [lmap pin $port_pins {clock_arrival $pin $scene}]
    set middle [mean $times]
    set spread [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $middle)}}]]
    puts $report [format "%-34s %8.1f %8.1f  (%d registers)" "port_registers_${scene}_mean_skew_ps" $middle $spread [llength $times]]
  }

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set registers [launching_registers $inst]
    foreach scene {ss ff} {
      set register_times [lmap register $registers {clock_arrival [timer_pin [clock_iterm $register]] $scene}]
      set pin_times {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
          lappend pin_times [clock_arrival [timer_pin $iterm] $scene]
        }
      }
      dict lappend leads $scene [expr {[mean $register_times] - [mean $pin_times]}]
    }
    puts $report [format "%-34s %8.1f %8.1f  (%d registers, %s)" "macro_lead_ps_slow_fast" \
      [lindex [dict get $leads ss] end] [lindex [dict get $leads ff] end] [llength $registers] [string map {\\ ""} [$inst getName]]]
  }
  close $report
}
