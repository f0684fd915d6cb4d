# Bad input for the spare tile check: the one group of the first tile, south to north and
# west to east, that holds exactly one group is deleted.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}

set tiles {}
dict for {group insts} $groups {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set column [expr {int(($x / [llength $insts] - [$core xMin]) / $units / 25.0)}]
  set row [expr {int(($y / [llength $insts] - [$core yMin]) / $units / 25.0)}]
  dict lappend tiles [list $column $row] $group
}

set single [dict keys [dict filter $tiles script {tile members} { expr {[llength $members] == 1} }]]
set tile [lindex [lsort -integer -index 1 [lsort -integer -index 0 $single]] 0]
set group [dict get $tiles $tile]
# Spares and their tie nets are kept from repair, which also bars their removal.
foreach inst [dict get $groups $group] {
  $inst setDoNotTouch false
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch false
    }
  }
}
foreach inst [dict get $groups $group] {
  odb::dbInst_destroy $inst
}
puts "emptied column [lindex $tile 0] row [lindex $tile 1], group spare_$group"
write_db $::env(CASE_OUT)
