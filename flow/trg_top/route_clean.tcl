# Last routing violations of the top, on the router's database (kept as 5_route_router.odb with
# its report, so that the stage always starts from it). Every signal and clock net with a pin within
# a margin of a violation is routed again, and the margin grows from round to round. No cell
# moves. Antenna nets that the router's rounds left get diodes under their wires. The stage fails if
# a violation or an antenna net is left.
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
# The router's antenna rounds can leave a net over the ratio where its diodes reach the long piece
# only through a higher layer, as the pieces are etched one layer after another. Here each pin over
# the ratio gets two diodes on free sites under the net's own wire on the layer that the check
# names, nearest the pin, and the net is routed again from new guides; the router then joins the
# diodes by a contact to the wire above them. Diodes need room, so the fillers go first and come
# back after the last round.
proc ::antenna_pins {report} {
    check_antennas -report_file $report
    set pins {}
    set net_name ""
    set pin ""
    set layer ""
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
            set pin ""
            dict set pins $net_name {}
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
            set layer ""
        } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
        } elseif {[string match *VIOLATED* $line]} {
            if {$net_name eq "" || $pin eq "" || $layer eq ""} {
                utl::error FLW 988 "Antenna report line without its net, pin or layer: $line"
            }
            dict lappend pins $net_name [list $pin $layer]
        }
    }
    close $stream
    dict for {net_name entries} $pins {
        if {![llength $entries]} {
            utl::error FLW 989 "The antenna report names net $net_name with no violated pin."
        }
    }
    return $pins
}

# Wire boxes of a net on one layer.
proc ::net_layer_boxes {net layer_name} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer_name} {
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $boxes
}

# Whether a box is free of every instance (fillers are out by then). Cells are kept by the y of
# their row; a cell of more than one row starts at most 20 um lower.
proc ::site_free {block x0 y0 x1 y1} {
    if {![info exists ::row_cells]} {
        set ::row_cells [dict create]
        set ::block_boxes {}
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[[$inst getMaster] isBlock]} {
                lappend ::block_boxes $entry
            } else {
                dict lappend ::row_cells [$box yMin] $entry
            }
        }
    }
    set boxes $::block_boxes
    dict for {row_y entries} $::row_cells {
        if {$row_y <= $y0 && $row_y > $y0 - 20000} {
            lappend boxes {*}$entries
        }
    }
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
            return 0
        }
    }
    return 1
}

# Places up to count diodes for a pin, each with its pin wholly across a wire box of the net on the
# layer, nearest the pin first, and joins them to the net. Returns the new instances.
proc ::diodes_under_wire {block net pin_name layer_name master count} {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
        utl::error FLW 987 "The antenna check names pin $pin_name, which is not in the design."
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [$master getWidth]
    set terminal [[lindex [$master getMTerms] 0] getName]
    set candidates {}
    foreach wire [::net_layer_boxes $net $layer_name] {
        lassign $wire wx0 wy0 wx1 wy1
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {$wy1 <= [$row_box yMin] || $wy0 >= [$row_box yMax]} continue
            set site [[$row getSite] getWidth]
            set first [expr {[$row_box xMin] + (max($wx0 - $width, [$row_box xMin]) - [$row_box xMin]) / $site * $site}]
            for {set x $first} {$x <= $wx1 && $x + $width <= [$row_box xMax]} {incr x $site} {
                set distance [expr {abs($x + $width / 2 - $pin_x) + abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}]
                lappend candidates [list $distance $x [$row_box yMin] [$row_box yMax] [$row getOrient] $wire]
            }
        }
    }
    set placed {}
    foreach candidate [lsort -integer -index 0 $candidates] {
        if {[llength $placed] >= $count} break
        lassign $candidate distance x y0 y1 orient wire
        if {![::site_free $block $x $y0 [expr {$x + $width}] $y1]} continue
        set inst [odb::dbInst_create $block $master "ANTENNA_WIRE_[$net getId]_[llength $placed]_[incr ::diode_index]"]
        $inst setOrient $orient
        $inst setLocation $x $y0
        set box [[$inst findITerm $terminal] getBBox]
        lassign $wire wx0 wy0 wx1 wy1
        if {[$box xMin] < $wx0 || [$box xMax] > $wx1 || [$box yMin] > $wy0 || [$box yMax] < $wy1} {
            odb::dbInst_destroy $inst
            continue
        }
        $inst setPlacementStatus FIRM
        [$inst findITerm $terminal] connect $net
        dict lappend ::row_cells $y0 [list $x $y0 [expr {$x + $width}] $y1]
        lappend placed $inst
    }
    return $placed
}

set diode_master ""
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_ANTENNACELL"
            && ($diode_master eq "" || [$master getWidth] < [$diode_master getWidth])} {
            set diode_master $master
        }
    }
}
if {$diode_master eq ""} {
    utl::error FLW 990 "No antenna cell in the libraries."
}

set antenna_report $::env(REPORTS_DIR)/5_route_clean_antennas.log
set antenna_pins [::antenna_pins $antenna_report]
set antenna_rounds 0
if {[dict size $antenna_pins]} {
    remove_fillers
}
while {[dict size $antenna_pins] && $antenna_rounds < 3} {
    utl::info FLW 985 "Antenna round $antenna_rounds: [join [dict keys $antenna_pins] {, }] over the ratio."
    set nets {}
    dict for {name entries} $antenna_pins {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 986 "The antenna check names net $name, which is not in the design."
        }
        foreach entry $entries {
            lassign $entry pin layer
            set placed [::diodes_under_wire $block $net $pin $layer $diode_master 2]
            utl::info FLW 991 "$pin ($layer): [llength $placed] diodes under the wire\
                ([join [lmap inst $placed {$inst getName}] {, }])."
        }
        lappend nets $net
    }
    global_connect
    global_route -start_incremental -allow_congestion
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
    detailed_route {*}$route_arguments
    set antenna_pins [::antenna_pins $antenna_report]
    incr antenna_rounds
}
if {$antenna_rounds > 0} {
    filler_placement $::env(FILL_CELLS)
    global_connect
}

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

set antenna_nets [dict size [::antenna_pins $antenna_report]]
utl::info FLW 983 "After $antenna_rounds antenna and $rounds clean rounds: $start_violations violations before, $violations after,\
    $antenna_nets antenna nets."
if {$violations > 0 || $antenna_nets > 0} {
    utl::error FLW 984 "The top is not routed clean: $violations violations, $antenna_nets antenna nets."
}
write_db $::env(RESULTS_DIR)/5_route.odb
