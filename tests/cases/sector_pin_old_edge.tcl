# Moves one hit bus pin back to the south edge, where the first floorplan had it.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set bterm [$block findBTerm {patch_code[0]}]
set bpin [lindex [$bterm getBPins] 0]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer 100000 0 100280 2000
$bpin setPlacementStatus PLACED
write_db $::env(CASE_OUT)
