# Procedures of the finishing stage of the partition's change: antenna diodes and the repair of
# the last routing violations.

# A diode beside each gate pin that check_antennas reports, on the net that the pin is on now
# (repair may have put a buffer between the pin and the reported net). The net loses its wires, and the caller legalizes the diodes and routes the nets again. Returns the nets. The report
# gives names as the database keeps them, escaped brackets included (u_window/window\[257\]...).
proc ::add_antenna_diodes {block report} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set net_name ""
    set pin ""
    set pins {}
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net_name]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
            dict set pins $pin $net_name
        }
    }
    close $stream

    set nets {}
    dict for {pin net_name} $pins {
        set split [string last / $pin]
        set inst_name [string range $pin 0 [expr {$split - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [::escaped $inst_name]]
        }
        set net NULL
        if {$inst ne "NULL" && [$inst findITerm [string range $pin [expr {$split + 1}] end]] ne "NULL"} {
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        }
        if {$inst eq "NULL" || $net eq "NULL"} {
            utl::error FLW 962 "Antenna report names $pin on $net_name, which is not in the database."
        }
        set diode [odb::dbInst_create $block $master "eco_antenna_[incr ::antenna_diode_count]"]
        $diode setLocation {*}[$inst getLocation]
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set nets [$net getName] $net
    }
    return [dict values $nets]
}

# Violation boxes of a detailed-route report, in database units.
proc ::violation_boxes {block report} {
    set units [$block getDbUnitsPerMicron]
    set boxes {}
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]
        }
    }
    close $stream
    return $boxes
}

# Signal and clock nets that a detailed-route report names as sources of its violations, as
# net:NAME, or through a pin, as iterm:INSTANCE/PIN.
proc ::violation_nets {block report} {
    set nets {}
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
        foreach source [split [string trim $sources]] {
            set net NULL
            if {[regexp {^net:(.+)$} $source -> name]} {
                set net [$block findNet $name]
            } elseif {[regexp {^iterm:(.+)/([^/]+)$} $source -> inst_name pin]} {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
                    set net [[$inst findITerm $pin] getNet]
                }
            }
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    close $stream
    return [dict values $nets]
}

# The cells that the change added within margin of any box. Cells of the start database are
# named in frozen, a dict, and never returned.
proc ::new_cells_near {block boxes margin frozen} {
    set found {}
    foreach inst [$block getInsts] {
        if {[dict exists $frozen [$inst getName]] || [[$inst getMaster] isFiller]} continue
        set box [$inst getBBox]
        foreach violation $boxes {
            lassign $violation x1 y1 x2 y2
            if {[$box xMax] >= $x1 - $margin && [$box xMin] <= $x2 + $margin
                && [$box yMax] >= $y1 - $margin && [$box yMin] <= $y2 + $margin} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# New cells within 5 um of a violation that the router left move one row toward the middle of the
# core, with three free sites on either side, and their nets are routed again. The nets that the
# report names lose their wires too, old ones included, so that the router lays them again from
# their guides instead of repairing the same wires. Every other cell stays locked. Returns the
# rounds run.
proc ::fix_last_violations {block report frozen route_arguments} {
    set violations [regexp -all -line {^violation type:} [exec cat $report]]
    set rounds 0
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set middle [[$block getCoreArea] yCenter]
    while {$violations > 0 && $rounds < 3} {
        set movers [::new_cells_near $block [::violation_boxes $block $report] 5000 $frozen]
        set nets [::violation_nets $block $report]
        utl::info FLW 964 "Fix round $rounds: $violations violations, [llength $movers] new cells near\
            them, [llength $nets] nets named."
        if {![llength $movers] && ![llength $nets]} break
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        }
        global_route -start_incremental -allow_congestion
        foreach inst $movers {
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation $x [expr {$y > $middle ? $y - $row_height : $y + $row_height}]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        if {[llength $movers]} {
            set_placement_padding -instances [lmap inst $movers {sta::find_instance [$inst getName]}] \
                -left 3 -right 3
        }
        detailed_placement
        check_placement -verbose
        global_route -end_incremental -allow_congestion
        detailed_route {*}$route_arguments
        set violations [regexp -all -line {^violation type:} [exec cat $report]]
        incr rounds
    }
    utl::info FLW 965 "After $rounds fix rounds: $violations violations."
    return $rounds
}

# Writes the database as NAME.odb, extracts it at the slow and fast corners in sessions of their
# own, and annotates this session's timer with the result.
proc ::extract_corners {name} {
    set database $::env(ECO_WORK)/$name.odb
    write_db $database
    foreach {corner rules} {slow max fast min} {
        set spef $::env(ECO_WORK)/${name}_$corner.spef
        set log $::env(ECO_WORK)/${name}_$corner.log
        if {[catch {exec env ECO_EXTRACT_DB=$database ECO_EXTRACT_SPEF=$spef ECO_EXTRACT_RULES=$rules \
            $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 \
            $::env(ECO_FLOW)/extract.tcl >& $log}] || ![file exists $spef]} {
            utl::error FLW 969 "Extraction of $database at $corner failed, see $log."
        }
        read_spef -corner $corner $spef
    }
}

# Old cells that repair sized keep their place. One that overlaps an old neighbour there takes the
# largest size of its kind that fits, or its old master. Cells are indexed by row, so only
# neighbours in the same row are compared, and new cells are left to the legalizer. Returns the
# names of cells that went back to their old master.
proc ::size_in_place {block frozen masters} {
    set kinds {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(.*_)\d+$} [$master getName] -> kind]} {
                dict lappend kinds $kind [list [$master getWidth] $master]
            }
        }
    }
    set rows {}
    foreach inst [$block getInsts] {
        if {[dict exists $frozen [$inst getName]]} {
            set box [$inst getBBox]
            dict lappend rows [$box yMin] [list [$box xMin] $inst]
        }
    }
    set core_right [[$block getCoreArea] xMax]
    set reverted {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $frozen $name] || [dict get $masters $name] eq [[$inst getMaster] getName]} continue
        set old [[ord::get_db] findMaster [dict get $masters $name]]
        lassign [$inst getLocation] x y
        set room [expr {$core_right - $x}]
        foreach other [dict get $rows $y] {
            lassign $other left neighbour
            if {$left > $x && $neighbour ne $inst} {
                set room [expr {min($room, $left - $x)}]
            }
        }
        set best $old
        set candidates {}
        if {[regexp {^(.*_)\d+$} [$old getName] -> kind]} {
            set candidates [lsort -integer -index 0 -decreasing [dict get $kinds $kind]]
        }
        foreach candidate $candidates {
            lassign $candidate width master
            if {$width <= $room && $width <= [[$inst getMaster] getWidth] && $width > [$best getWidth]
                && ![::dont_use $master]} {
                set best $master
                break
            }
        }
        if {[[$inst getMaster] getWidth] > $room} {
            $inst swapMaster $best
            if {$best eq $old} {
                lappend reverted $name
            }
        }
    }
    return $reverted
}

proc ::dont_use {master} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern [$master getName]]} {
            return 1
        }
    }
    return 0
}

# Slew, capacitance and setup repair on parasitics estimated from the global route or placement.
proc ::repair_on_estimates {kind margin} {
    estimate_parasitics -$kind
    repair_design -slew_margin 30 -cap_margin 30
    repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_gate_cloning
}

# Slew, capacitance and setup repair, until the extracted setup slack reaches the target and no pin
# breaks a limit, two rounds at most. Each round is judged on extracted parasitics, but repairs on
# global-route estimates: repair_design drops the SPEF annotation and then falls back on wire-load
# models (EST-0027), and repair_timing on the SPEF alone crashed. The estimates read the threshold
# path 0.156 ns better than extraction in a trial, hence the setup margin. After a repair round,
# repair stopped with RSZ-0074 on a net whose global route missed a pin, and placement estimates
# stand in then. A round also puts diodes on the nets that broke the antenna rules at its start,
# after repair, so that one detailed route serves both. A round that changes no cell ends repair without routing.
# Old cells stay where they
# are, and repair may size them only as far as their row has room. An old driver that has no room
# for the size that repair gave it gets a buffer on its output net instead. No old cell is
# held with dont_touch, since repair stopped with RSZ-3006 on a net whose loads were held. The clock
# nets are left alone. Only the cells that repair adds move in legalization, and the nets on the
# pins of added and sized cells are routed again. Returns the rounds run.
proc ::repair_change {block frozen target margin route_arguments} {
    set rounds 0
    set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
    while {1} {
        ::extract_corners eco_repair_$rounds
        set setup [sta::worst_slack -max]
        set slews [sta::max_slew_violation_count]
        set capacitances [sta::max_capacitance_violation_count]
        utl::info FLW 984 [format "Repair round %d: setup %.3f ns, %d slew and %d capacitance violations." \
            $rounds $setup $slews $capacitances]
        if {($setup >= $target && !$slews && !$capacitances) || $rounds >= 2} break

        set masters {}
        foreach inst [$block getInsts] {
            dict set masters [$inst getName] [[$inst getMaster] getName]
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        }
        foreach net [$block getNets] {
            if {[$net getSigType] eq "CLOCK"} {
                $net setDoNotTouch 1
            }
        }
        set antenna_report $::env(ECO_WORK)/eco_repair_${rounds}_antennas.log
        set antenna_count [check_antennas -report_file $antenna_report]
        global_route -start_incremental -allow_congestion
        set_dont_use $::env(DONT_USE_CELLS)
        if {[catch {::repair_on_estimates global_routing $margin} message]} {
            utl::warn FLW 989 "Repair round $rounds: placement estimates, since global-route ones failed: $message"
            ::repair_on_estimates placement $margin
        }

        set held [::size_in_place $block $frozen $masters]
        estimate_parasitics -placement
        foreach name $held {
            set inst [$block findInst $name]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lassign [$inst getLocation] x y
                    set units [$block getDbUnitsPerMicron]
                    insert_buffer -buffer_cell [$buffer getName] -net [sta::find_net [[$iterm getNet] getName]] \
                        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                        -buffer_name eco_repair_[incr ::repair_buffer_count]
                }
            }
        }

        # Diodes come after repair: a net without wires has no global-route estimate (RSZ-0074).
        set antenna_nets {}
        if {$antenna_count} {
            set antenna_nets [::add_antenna_diodes $block $antenna_report]
        }

        set nets {}
        set sized 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
                continue
            }
            if {[dict exists $frozen $name]} {
                incr sized
            } else {
                $inst setPlacementStatus PLACED
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    dict set nets [$net getName] $net
                }
            }
        }
        foreach name $held {
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    dict set nets [$net getName] $net
                }
            }
        }
        utl::info FLW 985 "Repair round $rounds: $sized old cells sized in place, [llength $held] old drivers\
            buffered, diodes on [llength $antenna_nets] antenna nets."
        if {![dict size $nets]} {
            global_route -end_incremental -allow_congestion
            foreach net [$block getNets] {
                $net setDoNotTouch 0
            }
            utl::info FLW 987 "Repair round $rounds changed no cell; repair stops."
            break
        }
        detailed_placement
        check_placement -verbose
        foreach net [dict values $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental -allow_congestion
        utl::info FLW 986 "Repair round $rounds: [dict size $nets] nets routed again."
        detailed_route {*}$route_arguments

        foreach net [$block getNets] {
            $net setDoNotTouch 0
        }
        incr rounds
    }
    return $rounds
}
