# Bad input for the floorplan check: hw_tdata[0] moved from the north edge to the south.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set bterm [$block findBTerm {hw_tdata[0]}]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set height [$box dy]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x0 0 $x1 $height
$bpin setPlacementStatus PLACED
write_db $::env(CASE_OUT)
