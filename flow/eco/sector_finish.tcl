source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_FLOW)/helpers.tcl
source $::env(ECO_FLOW)/finish_procs.tcl
set start_time [clock seconds]

# ROUTED CHANGE
# The held route's database, timed with sign-off's own constraints of the functional mode, where
# scan_en and test_mode are held at 0 by case analysis. The change adds no scan path, and its new
# logic is off the scan path in shift mode, where the muxes select the scan data.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_WORK)/eco_detailed_route.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SIGNOFF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set frozen_status {}
set stream [open $::env(ECO_WORK)/frozen_status.txt]
while {[gets $stream line] >= 0} {
    dict set frozen_status {*}$line
}
close $stream
if {![dict size $frozen_status]} {
    utl::error FLW 966 "No cells in $::env(ECO_WORK)/frozen_status.txt."
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
foreach inst [$block getInsts] {
    if {[dict exists $frozen_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $frozen_status [$inst getName]]
    } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $::env(ECO_FROZEN_ODB)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# EXTRACTED TIMING
::extract_corners 6_1_fill_check
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set change_setup [::eco_slack max]
set change_hold [::eco_slack min]
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
report_checks -through [get_nets eco_*] -path_delay max -format full_clock_expanded
report_check_types -max_slew -max_capacitance -violators
utl::info FLW 956 [format "Extracted, functional mode: setup %.3f ns, hold %.3f ns; through the change\
    setup %.3f ns, hold %.3f ns." $setup_slack $hold_slack $change_setup $change_hold]

# SHIFT MODE
# scan_en and test_mode at 1, in a session of its own.
set shift_result $::env(ECO_WORK)/shift_check.txt
file delete $shift_result
if {[catch {exec env ECO_CHECK_DB=$::env(ECO_WORK)/6_1_fill_check.odb ECO_CHECK_SDC=$::env(ECO_SHIFT_SDC) \
    ECO_CHECK_SPEF=$::env(ECO_WORK)/6_1_fill_check ECO_CHECK_OUT=$shift_result \
    $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 $::env(ECO_FLOW)/mode_check.tcl \
    >& $::env(ECO_WORK)/shift_check.log}] || ![file exists $shift_result]} {
    utl::error FLW 971 "The shift-mode check failed, see $::env(ECO_WORK)/shift_check.log."
}
set stream [open $shift_result]
set fields [gets $stream]
close $stream
if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 0]]} {
    utl::error FLW 972 "Unreadable shift-mode result: $fields"
}
lassign $fields shift_setup shift_hold shift_slews shift_capacitances
utl::info FLW 973 [format "Extracted, shift mode: setup %.3f ns, hold %.3f ns." $shift_setup $shift_hold]

set report [open $::env(ECO_WORK)/eco_summary.txt w]
puts $report [exec cat $::env(ECO_WORK)/route_summary.txt]
puts $report [exec cat $::env(ECO_WORK)/held_route_summary.txt]
puts $report "cells_after [::cell_count $block]"
puts $report [format "worst_setup_slack_ns %.3f" $setup_slack]
puts $report [format "worst_hold_slack_ns %.3f" $hold_slack]
puts $report [format "eco_setup_slack_ns %.3f" $change_setup]
puts $report [format "eco_hold_slack_ns %.3f" $change_hold]
puts $report [format "shift_setup_slack_ns %.3f" $shift_setup]
puts $report [format "shift_hold_slack_ns %.3f" $shift_hold]
puts $report "slew_violations $slews"
puts $report "capacitance_violations $capacitances"
puts $report "finish_minutes [expr {([clock seconds] - $start_time) / 60}]"
close $report
puts [exec cat $::env(ECO_WORK)/eco_summary.txt]

# Nothing is repaired here. A miss in either mode stops the stage, so that it is seen before
# sign-off.
if {$setup_slack < 0 || $hold_slack < 0 || $slews || $capacitances || $shift_setup < 0 || $shift_hold < 0
    || $shift_slews || $shift_capacitances} {
    utl::error FLW 959 "The change misses a limit after extraction, see eco_summary.txt."
}
