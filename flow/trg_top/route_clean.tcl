# Last routing violations of the top, on the router's database (kept as 5_route_router.odb with
# its report, so that the stage always starts from it). Every signal and clock net with a pin within
# a margin of a violation is routed again, and the margin grows from round to round. No cell
# moves. Antenna nets that the router's rounds left get diodes under their wires, and so do gates
# over the ratio once the partitions' own wires are counted. The stage fails if a violation or an
# antenna net is left.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_PROJECT)/flow/eco/finish_procs.tcl

read_db $::env(OBJECTS_DIR)/5_route_router.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ROUTING SETTINGS
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    source $::env(PLATFORM_DIR)/fastroute.tcl
}
set report $::env(REPORTS_DIR)/5_route_clean_drc.rpt
file copy -force $::env(OBJECTS_DIR)/5_route_router_drc.rpt $report
set route_arguments [list -output_drc $report -droute_end_iter 20 -verbose 1]
set start_violations [regexp -all -line {^violation type:} [exec cat $report]]

# ANTENNAS
source $::env(TOP_PROJECT)/flow/trg_top/antenna_procs.tcl
set antenna_rounds [::antenna_rounds $block $route_arguments $::env(REPORTS_DIR)/5_route_clean]

# ROUNDS
set violations [regexp -all -line {^violation type:} [exec cat $report]]
set rounds 0
foreach margin {2 5 10} {
    if {$violations == 0} break
    set nets {}
    foreach net [::violation_nets $block $report] {
        dict set nets [$net getName] $net
    }
    set boxes [::violation_boxes $block $report]
    if {![llength $boxes]} {
        utl::error FLW 981 "The router report names $violations violations and no box."
    }
    set reach [expr {round($margin * $units)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        set box [$inst getBBox]
        foreach violation $boxes {
            lassign $violation x1 y1 x2 y2
            if {[$box xMax] >= $x1 - $reach && [$box xMin] <= $x2 + $reach
                && [$box yMax] >= $y1 - $reach && [$box yMin] <= $y2 + $reach} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                        dict set nets [$net getName] $net
                    }
                }
                break
            }
        }
    }
    utl::info FLW 982 "Clean round $rounds: $violations violations, [dict size $nets] nets within $margin um\
        routed again."
    global_route -start_incremental -allow_congestion
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
    detailed_route {*}$route_arguments
    set violations [regexp -all -line {^violation type:} [exec cat $report]]
    incr rounds
}

set antenna_nets [dict size [::all_antenna_pins $block $::env(REPORTS_DIR)/5_route_clean_antennas.log \
    $::env(REPORTS_DIR)/5_route_clean_antennas_net.log]]
utl::info FLW 983 "After $antenna_rounds antenna and $rounds clean rounds: $start_violations violations before, $violations after,\
    $antenna_nets antenna nets."
if {$violations > 0 || $antenna_nets > 0} {
    utl::error FLW 984 "The top is not routed clean: $violations violations, $antenna_nets antenna nets."
}
write_db $::env(RESULTS_DIR)/5_route.odb
