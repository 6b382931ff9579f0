# The repeaters stood fixed for the placer only. Legalization and timing repair may now size them
# and move them a little.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match strip_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
