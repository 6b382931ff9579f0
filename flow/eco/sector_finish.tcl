# Finishing stage of the partition's change, on the database that the scan-enable stage
# (sector_scan.tcl) wrote: timing repair, the last violations, antenna diodes, fill, extracted
# timing and the summary.
set start_database $::env(ECO_WORK)/eco_scan_enable.odb
set start_report $::env(ECO_WORK)/scan_drc.rpt
source $::env(ECO_FLOW)/finish_setup.tcl
source $::env(ECO_FLOW)/finish_procs.tcl
set scan_counts {}
set stream [open $::env(ECO_WORK)/scan_summary.txt]
while {[gets $stream line] >= 0} {
    dict set scan_counts {*}$line
}
close $stream

# TIMING REPAIR
# Every net of the change was routed again, and the detours left slew, capacitance and setup
# misses at ss in the sign-off of eco-sector-8 (-0.234 ns from hot_threshold, whose input buffer
# drove 286 fF). Repair stops once the extracted setup slack is not negative and no pin breaks a
# slew or capacitance limit. The flow's timer read that path 0.02 ns worse than sign-off's, and it
# leaves scan_en free where sign-off holds it at 0. In eco-repair-trial-5, a further round from
# +0.034 ns left the worst path as it was, so a higher target would only spend a route.
set repair_rounds [::repair_change $block $frozen_status 0.0 0.3 $route_arguments]

# LAST VIOLATIONS
set fix_rounds [::fix_last_violations $block $::env(REPORTS_DIR)/eco_route_drc.rpt $frozen_status \
    $route_arguments]

# ANTENNAS
# repair_antennas crashed on this database, at global route and after it (eco-sector-4), so each
# reported gate pin gets a diode by script. Only the diodes move in legalization, and their nets
# are routed again. Rerouted long nets can break the ratio again, so this runs until the check is
# clean.
set rounds 0
while {[check_antennas -report_file $::env(ECO_WORK)/antennas_$rounds.log] && $rounds < 3} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental -allow_congestion
    set antenna_nets [::add_antenna_diodes $block $::env(ECO_WORK)/antennas_$rounds.log]
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -allow_congestion
    utl::info FLW 963 "Antenna round $rounds: diodes on [llength $antenna_nets] nets."
    detailed_route {*}$route_arguments
    incr rounds
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
set violations [regexp -all -line {^violation type:} [exec cat $::env(REPORTS_DIR)/eco_route_drc.rpt]]
utl::info FLW 958 "Detailed route: $violations violations, $antenna_nets antenna nets, $rounds antenna rounds."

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

# RESULTS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $::env(ECO_FROZEN_ODB)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# EXTRACTED TIMING
::extract_corners 6_1_fill_check
set setup_slack [::eco_slack max]
set hold_slack [::eco_slack min]
report_checks -through [get_nets eco_*] -path_delay max -format full_clock_expanded
report_checks -through [get_nets eco_*] -path_delay min -format full_clock_expanded
utl::info FLW 956 [format "Paths through the change after extraction: setup %.3f ns, hold %.3f ns." \
    $setup_slack $hold_slack]

set report [open $::env(ECO_WORK)/eco_summary.txt w]
puts $report [exec cat $::env(ECO_WORK)/route_summary.txt]
puts $report "cells_after [::cell_count $block]"
puts $report "scan_enable_nets [dict get $scan_counts scan_enable_nets]"
puts $report "antenna_rounds $rounds"
puts $report "repair_rounds $repair_rounds"
puts $report "fix_rounds $fix_rounds"
puts $report "route_violations $violations"
puts $report "antenna_nets $antenna_nets"
puts $report [format "eco_setup_slack_ns %.3f" $setup_slack]
puts $report [format "eco_hold_slack_ns %.3f" $hold_slack]
puts $report [format "worst_setup_slack_ns %.3f" [sta::worst_slack -max]]
puts $report [format "worst_hold_slack_ns %.3f" [sta::worst_slack -min]]
puts $report "slew_violations [sta::max_slew_violation_count]"
puts $report "capacitance_violations [sta::max_capacitance_violation_count]"
puts $report "finish_minutes [expr {([clock seconds] - $start_time) / 60}]"
close $report
puts [exec cat $::env(ECO_WORK)/eco_summary.txt]

if {$violations > 0 || $antenna_nets > 0} {
    utl::error FLW 959 "The change is not routed clean: $violations violations, $antenna_nets antenna nets."
}
