# The mode's constraints resolved on the routed database. Port budgets count from a register clock
# pin near the mean arrival, which the sign-off helper finds, so the written file names that pin
# with -reference_pin and needs nothing outside standard SDC.
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

set ::clock_tree_built 1
set ::SIGNOFF_MODE 1
read_sdc $::env(HANDOFF_SDC_IN)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)

set written [open $::env(HANDOFF_SDC_OUT)]
set text [read $written]
close $written
if {[string first "source " $text] >= 0 || ![regexp {create_clock} $text]} {
  utl::error FLW 990 "$::env(HANDOFF_SDC_OUT) is not a standalone SDC."
}
