set ::eco_nets {}
set ::touched_nets {}

proc ::cell_count {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller]} {
            incr count
        }
    }
    return $count
}

proc ::is_register {inst} {
    return [regexp {^sky130_fd_sc_hd__(s?e?df|dl[xr]|s?dlclkp)} [[$inst getMaster] getName]]
}

proc ::is_diode {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# Synthesis names as the database keeps them, with escaped brackets.
proc ::escaped {name} {
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc ::touch {net} {
    dict set ::touched_nets [$net getName] 1
}

proc ::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# NET OF A PATCH REFERENCE
# reg:NAME:PIN is a register's output, port:NAME an input port past its buffer, eco:NAME a new net.
proc ::resolve {block ref} {
    if {[dict exists $::eco_nets $ref]} {
        return [dict get $::eco_nets $ref]
    }
    switch -glob -- $ref {
        reg:* {
            regexp {^reg:(.*):([A-Z_]+)$} $ref -> name pin
            set inst [$block findInst [::escaped $name]]
            if {$inst eq "NULL"} {
                utl::error FLW 961 "Register $name of the patch is not in the database."
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_[dict size $::eco_nets]_out"]
                [$inst findITerm $pin] connect $net
            }
        }
        port:* {
            set bterm [$block findBTerm [string range $ref 5 end]]
            set net [$bterm getNet]
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__*buf_* [$master getName]]} {
                    set net [[[$iterm getInst] findITerm X] getNet]
                    break
                }
            }
        }
        eco:* {
            set net [odb::dbNet_create $block "eco_[string range $ref 4 end]"]
        }
        default {
            utl::error FLW 962 "Patch reference $ref cannot be connected."
        }
    }
    dict set ::eco_nets $ref $net
    return $net
}

# DEAD GATES
# A net that drives no cell input but antenna diodes is dead, and so is a gate whose outputs are
# all dead. Registers and cells marked do not touch are kept.
proc ::sweep {block nets} {
    set removed {}
    set names {}
    foreach net $nets {
        lappend names [$net getName]
    }
    while {[llength $names]} {
        set net [$block findNet [lindex $names 0]]
        set names [lrange $names 1 end]
        if {$net eq "NULL" || [$net getBTermCount] > 0} continue
        set driver "NULL"
        set loaded 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {![::is_diode [$iterm getInst]]} {
                set loaded 1
            }
        }
        if {$loaded} continue
        if {$driver ne "NULL" && ([::is_register $driver] || [$driver isDoNotTouch])} continue
        if {$driver ne "NULL"} {
            set live 0
            foreach iterm [$driver getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                    set live 1
                }
            }
            if {$live} continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$inst ne $driver} {
                lappend removed [$inst getName]
                odb::dbInst_destroy $inst
            }
        }
        if {$driver ne "NULL"} {
            foreach iterm [$driver getITerms] {
                set input [$iterm getNet]
                if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
                    lappend names [$input getName]
                    ::touch $input
                }
            }
            lappend removed [$driver getName]
            odb::dbInst_destroy $driver
        }
        dict unset ::touched_nets [$net getName]
        odb::dbNet_destroy $net
    }
    return $removed
}

# FIRST PLACES
# Each new cell goes to the mean place of its drivers and loads, new cells counted where they
# stand, in a few rounds. Only the driver of an old net counts, because its loads can spread
# across the partition.
proc ::spread {block insts} {
    set movable {}
    foreach inst $insts {
        dict set movable [$inst getName] $inst
    }
    set anchors {}
    set links {}
    foreach inst $insts {
        set sum_x 0
        set sum_y 0
        set count 0
        set others {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] eq "scan_en"} continue
            set fresh [string match eco_* [$net getName]]
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $movable [$other_inst getName]]} {
                    lappend others $other_inst
                } elseif {$fresh || [$other isOutputSignal]} {
                    lassign [::centre $other_inst] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
        }
        dict set anchors [$inst getName] [list $sum_x $sum_y $count]
        dict set links [$inst getName] $others
    }

    set places {}
    foreach inst $insts {
        lassign [dict get $anchors [$inst getName]] sum_x sum_y count
        if {$count > 0} {
            dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
    for {set round 0} {$round < 40} {incr round} {
        set next {}
        foreach inst $insts {
            set name [$inst getName]
            lassign [dict get $anchors $name] sum_x sum_y count
            foreach other [dict get $links $name] {
                if {[dict exists $places [$other getName]]} {
                    lassign [dict get $places [$other getName]] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            if {$count > 0} {
                dict set next $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            }
        }
        set places $next
    }

    foreach inst $insts {
        set master [$inst getMaster]
        lassign [dict get $places [$inst getName]] x y
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
}

# SPARES
# A spare stands in for a new gate of the same function that would be placed within 30 um of it.
# Its inputs leave the tie net, which stays marked do not touch for the spares left.
proc ::use_spares {block cells_name} {
    upvar $cells_name cells
    set limit [expr {30 * [$block getDbUnitsPerMicron]}]
    set used {}
    foreach spare [$block getInsts] {
        set spare_name [$spare getName]
        if {![regexp {^spare_(neighbor|classify)_(.+)_[0-9]+_[0-9]+$} $spare_name -> unit kind]} continue
        lassign [::centre $spare] spare_x spare_y
        set best ""
        set best_distance $limit
        foreach inst $cells {
            regexp {^sky130_fd_sc_hd__(.+)_[0-9]+$} [[$inst getMaster] getName] -> cell_kind
            if {$cell_kind ne $kind} continue
            lassign [::centre $inst] x y
            set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq ""} continue

        set low [$block findNet "spare_${unit}_low"]
        $low setDoNotTouch 0
        $spare setDoNotTouch 0
        foreach iterm [$spare getITerms] {
            if {[$iterm getNet] eq $low} {
                $iterm disconnect
            }
        }
        foreach iterm [$best getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                [$spare findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        $low setDoNotTouch 1
        ::touch $low
        set index [lsearch -exact $cells $best]
        set cells [lreplace $cells $index $index]
        odb::dbInst_destroy $best
        lappend used $spare
    }
    utl::info FLW 963 "Spares: [llength $used] used."
    return $used
}

# Old registers nearest to an instance, scan flops of the frozen database only.
proc ::nearest_registers {block inst count} {
    if {![info exists ::register_places]} {
        set ::register_places {}
        foreach other [$block getInsts] {
            if {[string match sky130_fd_sc_hd__sdf* [[$other getMaster] getName]]
                && ![string match eco_* [[[$other findITerm Q] getNet] getName]]} {
                lappend ::register_places [concat [::centre $other] [list $other]]
            }
        }
    }
    lassign [::centre $inst] x y
    set ranked {}
    foreach entry $::register_places {
        lassign $entry other_x other_y other
        lappend ranked [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
    }
    set nearest {}
    foreach entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$count - 1}]] {
        lappend nearest [lindex $entry 1]
    }
    return $nearest
}

# Worst slack of the paths through the new nets.
proc ::eco_slack {min_max} {
    set paths [find_timing_paths -through [get_nets eco_*] -path_delay $min_max -group_path_count 1]
    set worst 1e9
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# A diode beside each gate pin that check_antennas reports, on the pin's net. The net loses its
# wires, and the caller legalizes the diodes and routes the nets again. Returns the nets.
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
        set inst [$block findInst [::escaped [string range $pin 0 [expr {$split - 1}]]]]
        set net [$block findNet $net_name]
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
# core, with three free sites on either side, and their nets are routed again. Every other cell
# stays locked. Returns the rounds run.
proc ::fix_last_violations {block report frozen route_arguments} {
    set violations [regexp -all -line {^violation type:} [exec cat $report]]
    set rounds 0
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set middle [[$block getCoreArea] yCenter]
    while {$violations > 0 && $rounds < 3} {
        set movers [::new_cells_near $block [::violation_boxes $block $report] 5000 $frozen]
        utl::info FLW 964 "Fix round $rounds: $violations violations, [llength $movers] new cells near them."
        if {![llength $movers]} break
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
        set_placement_padding -instances [lmap inst $movers {sta::find_instance [$inst getName]}] \
            -left 3 -right 3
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
