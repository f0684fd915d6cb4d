# Scan stitch by location, sourced by place.tcl after global placement and the spares

set chain_count 8
set block [ord::get_db_block]

# Chain members: every scan flop. The reset synchroniser's flops have no scan twin and so
# stay out, which also keeps a chain from ending on the synchroniser's first stage.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list [microns $x] [microns $y] $inst]
  }
}
set flop_count [llength $flops]

# Balanced chains
# The flops are cut into eight vertical bands of equal count, west to east. Each band is
# walked in 10 um slices from south to north, west to east and back in turn, and the walk
# is one chain.
set slice 10.0
set chains {}
set by_x [lsort -real -index 0 $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $by_x $first $last]
  set keyed {}
  foreach flop $band {
    lassign $flop x y inst
    set level [expr {int($y / $slice)}]
    set along [expr {$level % 2 ? -$x : $x}]
    lappend keyed [list $level $along $inst]
  }
  lappend chains [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# Wiring
# Each flop's SI takes the previous flop's QN, so the data inverts at every stage; the
# shift test allows for it. The first SI takes scan_in[i] and the last QN drives
# scan_out[i], which the RTL ties low until now.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_qn]
    $iterm connect $net
  }
  return $net
}

set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads [lmap iterm [$tied getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] == 0} {
      set drivers [lmap iterm [$tied getITerms] {$iterm getInst}]
      odb::dbNet_destroy $tied
      foreach inst $drivers {
        odb::dbInst_destroy $inst
      }
    }
  }
  lappend chain_lengths [llength [lindex $chains $chain]]
}
