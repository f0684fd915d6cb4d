# Hand-off views, one session a corner (CORNERS holds one), so that no view takes another
# corner's delays. VIEWS_LAYOUT is the layout folder, VIEWS_DIR takes the views, and
# VIEWS_SDC is the functional SDC without its port drivers. The slow corner's session also
# writes LEF and netlist.
source [file dirname [info script]]/corners.tcl

set corner [lindex $corners 0]
set layout_dir $::env(VIEWS_LAYOUT)
set views_dir $::env(VIEWS_DIR)
read_db $layout_dir/askim_rre.odb
set block [ord::get_db_block]

# The block's own views count no port driver into their arcs; the parent gives its own.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $layout_dir/askim_rre.spef

write_timing_model -library_name askim_rre_$corner -cell_name askim_rre $views_dir/askim_rre_$corner.lib

if {$corner eq "ss"} {
  set physical [lsort -unique [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} continue
    [$inst getMaster] getName
  }]]
  write_verilog -remove_cells $physical $views_dir/askim_rre.v

  # Abstract
  # Every layer in use is one obstruction over the die, but for the reserved stripes of M7,
  # which the parent's bus takes, and M9, where the supply pins are.
  write_abstract_lef -bloat_occupied_layers $views_dir/abstract.lef
  set die [$block getDieArea]
  set stripes [lsort -real -index 0 [lmap obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    list [microns [$box xMin]] [microns [$box xMax]]
  }]]
  if {[llength $stripes] == 0} {
    error "$layout_dir/askim_rre.odb holds no M7 reservation"
  }
  set x [microns [$die xMin]]
  set open_m7 {}
  foreach stripe $stripes {
    lassign $stripe x0 x1
    lappend open_m7 [format "     RECT  %.3f %.3f %.3f %.3f ;" $x [microns [$die yMin]] $x0 [microns [$die yMax]]]
    set x $x1
  }
  lappend open_m7 [format "     RECT  %.3f %.3f %.3f %.3f ;" $x [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]

  set channel [open $views_dir/abstract.lef r]
  set lines [split [read $channel] "\n"]
  close $channel
  set out {}
  set layer ""
  set obstructions 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set obstructions 1
    } elseif {$obstructions && [string trim $line] eq "END"} {
      set obstructions 0
    }
    if {$obstructions && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      if {$layer eq "M9"} {
        continue
      }
      lappend out $line
      if {$layer eq "M7"} {
        lappend out {*}$open_m7
      }
      continue
    }
    if {$obstructions && $layer in {M7 M9} && [string match *RECT* $line]} {
      continue
    }
    lappend out $line
  }
  set channel [open $views_dir/askim_rre.lef w]
  puts $channel [join $out "\n"]
  close $channel
  file delete $views_dir/abstract.lef
}
