# gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC
lassign $argv out_dir file_list sdc_file

set top askim_rre
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set thread_count 4
if {[info exists ::env(THREADS)]} {
  set thread_count $::env(THREADS)
}
set_thread_count $thread_count

# Standard cells come first, since the first library sets the units (ps, fF).
# LVT is the base flavour and SLVT serves late paths.
foreach flavour {LVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${family}_${flavour}_SS_nldm_2*.lib*] 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan.
# The weak xp and x1p cells are left out to ease routing, as in the platform.
set_dont_use {DFFHQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# Registers keep their names, places and polarity, so that the equivalence check
# and the sign-off's register comparison pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
proc read_file_list {list_file} {
  set base [file dirname [file normalize $list_file]]
  set channel [open $list_file r]
  set files {}
  set includes {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {(//|#).*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
      lappend includes $folder
      continue
    }
    if {![file exists $line] && [file exists [file join $base $line]]} {
      set line [file join $base $line]
    }
    lappend files $line
  }
  close $channel
  return [list $files $includes]
}

lassign [read_file_list $file_list] sources include_folders
set options [list -top $top]
foreach folder $include_folders {
  lappend options -include $folder
}
read_rtl {*}$options {*}$sources
set_reset_inputs rst_n
link_design $top

# The clock gates and the ECO tie hooks must survive although some of them hold
# a constant. The hooks' nets are what the metal-only respin reconnects.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
set hook_names {}
foreach hook [get_cells -hierarchical -quiet -filter "ref_name == rre_tie_hook"] {
  set hook_name [get_full_name $hook]
  lappend hook_names $hook_name
  set_dont_touch $hook
  set_dont_touch [get_cells -quiet $hook_name.*]
  set_dont_touch [get_nets -quiet $hook_name.*]
}

# The allocator's registered grant outcome has no load until B0 counts it, and synthesis
# drops a register that nothing reads even with every register kept.
set_dont_touch [get_nets -hierarchical -quiet u_alloc.member_lost_q]

read_sdc -read_dir /opt/signoff $sdc_file

file mkdir $out_dir/stages $out_dir/reference
synthesize -stages $out_dir/stages

# results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv

# Cells that layout must keep as they are: the clock gates and the cells of the tie hooks.
set kept [open $out_dir/dont_touch.txt w]
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set keep [string match ICG* $master]
  foreach hook_name $hook_names {
    if {[string match $hook_name.* $name]} {
      set keep 1
    }
  }
  # The flat netlist has lost the hook wrappers, but keeps their cell's instance name.
  if {[string match TIELO* $master] && [string match *.u_cell $name]} {
    set keep 1
  }
  if {$keep} {
    puts $kept $name
  }
}
close $kept
write_netlist -flat $out_dir/$top.v
write_reference -findings $out_dir/reference/$top.findings $out_dir/reference/$top.v

# Area summary: standard cells, macros, flops and the SLVT share.
set cell_count 0
set flop_count 0
set slvt_count 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
    incr flop_count
  }
  if {[string match *_SL $master]} {
    incr slvt_count
  }
}
set summary [open $out_dir/area.txt w]
puts $summary [format "%-24s %12d" standard_cells $cell_count]
puts $summary [format "%-24s %12d" flops $flop_count]
puts $summary [format "%-24s %12d" slvt_cells $slvt_count]
puts $summary [format "%-24s %12.1f" slvt_share_pct [expr {100.0 * $slvt_count / max($cell_count, 1)}]]
puts $summary [format "%-24s %12.2f" standard_cell_area_um2 $cell_area]
puts $summary [format "%-24s %12.2f" macro_area_um2 $macro_area]
close $summary
