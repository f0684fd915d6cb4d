# Bad input for the B0 stage's cell check: the first filler cell moved one site to the east,
# sourced by eco/b0.tcl after its edit.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [[[$inst getMaster] getSite] getWidth]}] $y
    break
  }
}
