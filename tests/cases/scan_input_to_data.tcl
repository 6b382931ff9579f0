# Hangs a flop's data pin on the first scan input, as a stitch that missed the scan data pin would.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[0]}] getNet]
foreach inst [$block getInsts] {
  if {[regexp {__sdf[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} {
    set data [$inst findITerm D]
    $data disconnect
    $data connect $net
    break
  }
}
write_db $::env(CASE_OUT)
