# Timing of the finished change in one more sign-off mode, in a session of its own, since a
# session's constraints cannot be taken back. Writes worst setup and hold slack and the slew and
# capacitance misses as one line.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_CHECK_SPEF)_$corner.spef
}
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
set stream [open $::env(ECO_CHECK_OUT) w]
puts $stream [format "%.3f %.3f %d %d" [sta::worst_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $stream
