# Bad input for the cell check: spare_000_flop moved onto a gated clock, and 40% of the
# cells swapped to SLVT.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set db [ord::get_db]

set flop [$block findInst spare_000_flop]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    break
  }
}
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $gated

set cells [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set inst
}]
set wanted [expr {int(0.40 * [llength $cells])}]
set swapped 0
foreach inst $cells {
  if {$swapped >= $wanted} {
    break
  }
  set name [[$inst getMaster] getName]
  if {[string match *_L $name]} {
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr swapped
  }
}
write_db $::env(CASE_OUT)
