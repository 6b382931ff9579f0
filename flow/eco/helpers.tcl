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

# Global-route settings of the change, the same in both of its stages.
proc ::routing_settings {} {
    set_global_routing_layer_adjustment met1 0.55
    set_global_routing_layer_adjustment met2 0.25
    set_global_routing_layer_adjustment met3 0.0
    set_global_routing_layer_adjustment met4 0.0
    set_routing_layers -signal met1-met4 -clock met3-met4
}
