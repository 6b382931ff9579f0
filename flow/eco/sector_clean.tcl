# Clean-up stage of the partition's change, on the fill stage's database that the finish wrote
# (kept as eco_finish.odb, with its router report, so that this stage always starts from it): the
# last slew, capacitance and routing violations that the finish left. No old cell moves. The
# stage fails if a routing violation or an antenna net is left; slew and capacitance after its
# rounds are reported and left to sign-off.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_FLOW)/helpers.tcl
source $::env(ECO_FLOW)/finish_procs.tcl
set start_time [clock seconds]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_WORK)/eco_finish.odb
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
set report $::env(REPORTS_DIR)/eco_route_drc.rpt
file copy -force $::env(ECO_WORK)/finish_drc.rpt $report
set route_arguments [list -output_drc $report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1]
set units [$block getDbUnitsPerMicron]

# The nets whose pins break a slew or capacitance limit on the extracted parasitics, by the timer's
# own report. A pin that the timer names and the database does not know stops the stage.
proc ::electrical_nets {file} {
    sta::redirect_file_begin $file
    report_check_types -max_slew -max_capacitance -violators
    sta::redirect_file_end
    set nets {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            utl::error FLW 975 "The timer names pin $name, which is not in the design."
        }
        set net [sta::sta_to_db_net [$pin net]]
        dict set nets [$net getName] $net
    }
    close $stream
    return [dict values $nets]
}

# ELECTRICAL
# The finish's antenna round adds diodes and routes their nets again after its last timing
# repair. In eco-sector-10 that left u_neighbor/largest[39] (an old sdfxtp_1 that drives a new
# gate, a scan input and a diode) at 1.86 ns of slew and 0.13 pF at ss after extraction. Each such
# net gets a buf_4 beside its driver, which then drives only the buffer. The fillers make way for the
# legalizer, which moves only the new buffers, and are put back at the end.
set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set electrical_rounds 0
set buffers_added 0
set fillers_removed 0
while {1} {
    ::extract_corners clean_$electrical_rounds
    set nets [::electrical_nets $::env(ECO_WORK)/clean_${electrical_rounds}_electrical.txt]
    utl::info FLW 976 "Electrical round $electrical_rounds: [llength $nets] nets over a slew or capacitance\
        limit."
    if {![llength $nets] || $electrical_rounds >= 2} break
    if {!$fillers_removed} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isFiller]} {
                odb::dbInst_destroy $inst
                incr fillers_removed
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental -allow_congestion
    estimate_parasitics -placement
    set touched {}
    foreach net $nets {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            utl::error FLW 977 "Net [$net getName] is over a limit and has no cell driving it."
        }
        lassign [[$driver getInst] getLocation] x y
        set before {}
        foreach inst [$block getInsts] {
            dict set before [$inst getName] 1
        }
        insert_buffer -buffer_cell [$buffer getName] -net [sta::find_net [$net getName]] \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name eco_clean
        set added {}
        foreach inst [$block getInsts] {
            if {![dict exists $before [$inst getName]]} {
                lappend added $inst
            }
        }
        if {[llength $added] != 1} {
            utl::error FLW 978 "Buffering [$net getName] added [llength $added] cells, not one."
        }
        incr buffers_added
        set inst [lindex $added 0]
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                dict set touched [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    detailed_placement
    check_placement -verbose
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
    utl::info FLW 979 "Electrical round $electrical_rounds: [llength $nets] buffers, [dict size $touched] nets\
        routed again."
    detailed_route {*}$route_arguments
    incr electrical_rounds
}
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]

# ROUTING
# The finish's fix rounds move new cells near a violation and route the named nets again. In
# eco-sector-10 they left two met1 spacing violations between two old nets at the pins of an old
# o21ai_0, among old cells only, where the router repeated the same access each time. Here every
# signal net with a pin within a margin of a violation is routed again too, so that the router has
# room to lay the named nets another way; the margin grows from round to round.
set violations [regexp -all -line {^violation type:} [exec cat $report]]
set start_violations $violations
set rounds 0
foreach margin {2 5 10} {
    if {$violations == 0} break
    set nets {}
    foreach net [::violation_nets $block $report] {
        dict set nets [$net getName] $net
    }
    set boxes [::violation_boxes $block $report]
    if {![llength $boxes]} {
        utl::error FLW 971 "The router report names $violations violations and no box."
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
                    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                        dict set nets [$net getName] $net
                    }
                }
                break
            }
        }
    }
    utl::info FLW 972 "Clean round $rounds: $violations violations, [dict size $nets] nets within $margin um\
        routed again."
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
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

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
utl::info FLW 973 "After $electrical_rounds electrical and $rounds clean rounds: $violations violations,\
    $antenna_nets antenna nets, $slews slew and $capacitances capacitance pins over."
if {$violations > 0 || $antenna_nets > 0} {
    utl::error FLW 974 "The change is not routed clean: $violations violations, $antenna_nets antenna nets."
}

# RESULTS
if {$fillers_removed} {
    filler_placement $::env(FILL_CELLS)
    global_connect
}
foreach inst [$block getInsts] {
    if {[dict exists $frozen_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $frozen_status [$inst getName]]
    } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb

set summary [open $::env(ECO_WORK)/clean_summary.txt w]
puts $summary "clean_electrical_rounds $electrical_rounds"
puts $summary "clean_buffers_added $buffers_added"
puts $summary "clean_slew_violations $slews"
puts $summary "clean_capacitance_violations $capacitances"
puts $summary "clean_start_violations $start_violations"
puts $summary "clean_rounds $rounds"
puts $summary "clean_violations $violations"
puts $summary "clean_antenna_nets $antenna_nets"
puts $summary "clean_minutes [expr {([clock seconds] - $start_time) / 60}]"
close $summary
puts [exec cat $::env(ECO_WORK)/clean_summary.txt]
