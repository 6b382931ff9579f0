# Finishing stage of the partition's change, on the database that the routing stage
# (sector_eco.tcl) wrote after its capped detailed route: scan enables, timing repair, the last
# violations, antenna diodes, fill, extracted timing and the summary.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_FLOW)/helpers.tcl
source $::env(ECO_FLOW)/finish_procs.tcl
set start_time [clock seconds]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_WORK)/eco_detailed_route.odb
read_sdc [file rootname $::env(ECO_FROZEN_ODB)].sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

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
::routing_settings
file copy -force $::env(ECO_WORK)/route_drc.rpt $::env(REPORTS_DIR)/eco_route_drc.rpt
set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1]

# SCAN ENABLE
# The routing stage hangs the new flops' scan enables on the scan_en port net, ahead of the
# buffer tree that serves the old flops. In a rehearsal on a one-pass route, those 48 loads across
# the core gave 4.3 ns of slew at ss at their pins and slowed the tree behind the port. Each new
# flop takes the scan-enable net of the nearest old flop instead, two new ones at most a net, and
# the nets whose pins change are routed again before the last violations are repaired.
set scan_port_net [$block findNet scan_en]
set scan_pins {}
set scan_leaves {}
foreach iterm [$scan_port_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCE" && ![dict exists $frozen_status [[$iterm getInst] getName]]} {
        lappend scan_pins $iterm
    }
}
if {[llength $scan_pins]} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental -allow_congestion
    foreach iterm $scan_pins {
        set inst [$iterm getInst]
        foreach other [::nearest_registers $block $inst 300] {
            set leaf [[$other findITerm SCE] getNet]
            if {$leaf eq "NULL" || $leaf eq $scan_port_net} continue
            if {[dict exists $scan_leaves [$leaf getName]] && [dict get $scan_leaves [$leaf getName]] >= 2} continue
            dict incr scan_leaves [$leaf getName]
            $iterm disconnect
            $iterm connect $leaf
            if {[$leaf getWire] ne "NULL"} {
                odb::dbWire_destroy [$leaf getWire]
            }
            break
        }
        if {[$iterm getNet] eq $scan_port_net} {
            utl::error FLW 967 "No scan-enable net found for [$inst getName]."
        }
    }
    if {[$scan_port_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$scan_port_net getWire]
    }
    global_route -end_incremental -allow_congestion
    detailed_route {*}$route_arguments
}
utl::info FLW 968 "Scan enables: [llength $scan_pins] new flops moved to [dict size $scan_leaves]\
    nets of the old tree."

# TIMING REPAIR
# Every net of the change was routed again, and the detours left slew, capacitance and setup
# misses at ss in the sign-off of eco-sector-8 (-0.234 ns from hot_threshold, whose input buffer
# drove 286 fF). Repair stops at 0.05 ns of extracted setup slack, which covers the gap between the
# flow's timer and sign-off's (0.02 ns on that path).
set repair_rounds [::repair_change $block $frozen_status 0.05 0.3 $route_arguments]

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
puts $report "scan_enable_nets [dict size $scan_leaves]"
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
