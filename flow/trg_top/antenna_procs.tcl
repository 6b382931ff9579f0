# ANTENNAS
# The router's antenna rounds can leave a net over the ratio where its diodes reach the long piece
# only through a higher layer, as the pieces are etched one layer after another. Here each pin over
# the ratio gets diodes (two, or as many as the check through the partitions asks) on free sites
# under the net's own wire on the layer that the check names, nearest the pin, and the net is
# routed again from new guides; the router then joins the diodes by a contact to the wire above
# them. Diodes need room, so the fillers go first and come back after the last round.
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
            dict lappend pins $net_name [list $pin $layer 2]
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

# THROUGH THE PARTITIONS
# A net driven from a partition's output joins the driver's own wires to its gates, which the
# top's check does not see. The partition's table gives those wires by layer, and each gate on such
# a net is checked again with them: the top's side area (its ratio times the model gate areas of the
# net), the driver's where the top joins the gate to it on that layer (its drain then shows in the
# required ratio, past what the pin's own and the top's diodes give) and, for a partition input,
# its own wires inside, over the gate's real area.
# The required ratio is the top's, less the credit of a partition diode that its layer inside does
# not join. A pin over gets diodes enough to lift the required ratio over its ratio.
proc ::read_partition_sides {} {
    set table ""
    foreach lef $::env(ADDITIONAL_LEFS) {
        if {[file tail $lef] eq "trg_sector.lef"} {
            set table [file rootname $lef]_sides.txt
        }
    }
    if {$table eq "" || ![file exists $table]} {
        utl::error FLW 976 "No table of the partition's own wires beside its LEF ($table)."
    }
    set stream [open $table]
    foreach line [split [read $stream] "\n"] {
        if {$line eq ""} continue
        if {[lindex $line 0] eq "input"} {
            dict set ::partition_inputs [lindex $line 1] [lrange $line 2 end]
        } elseif {[lindex $line 0] eq "output"} {
            dict set ::partition_outputs [lindex $line 1] [lrange $line 2 end]
        } else {
            utl::error FLW 975 "Unread line in $table: $line"
        }
    }
    close $stream
    if {![info exists ::partition_inputs] || ![info exists ::partition_outputs]} {
        utl::error FLW 974 "$table lists no inputs or no outputs."
    }

    set layer ""
    set stream [open $::env(TECH_LEF)]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        } elseif {[regexp {ANTENNADIFFSIDEAREARATIO\s+PWL\s+\((.*)\)\s*;} $line -> points]} {
            dict set ::side_rule $layer [regexp -all -inline {[0-9.]+} $points]
        }
    }
    close $stream

    set master ""
    set pin ""
    set stream [open $::env(SC_LEF)]
    while {[gets $stream line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
            dict set ::cell_gate $master/$pin $area
        } elseif {[regexp {^\s*ANTENNADIFFAREA\s+([0-9.]+)} $line -> area]} {
            dict set ::cell_diff $master/$pin $area
        }
    }
    close $stream
}

proc ::side_ratio {layer diff} {
    set points [dict get $::side_rule $layer]
    set ratio [lindex $points 1]
    for {set index 0} {$index + 3 < [llength $points]} {incr index 2} {
        lassign [lrange $points $index [expr {$index + 3}]] d0 r0 d1 r1
        if {$diff >= $d1} {
            set ratio $r1
        } elseif {$diff > $d0} {
            set ratio [expr {$r0 + ($r1 - $r0) * ($diff - $d0) / ($d1 - $d0)}]
        }
    }
    return $ratio
}

# What one diode adds to the required ratio of a layer, on the last line of its PWL.
proc ::diode_step {layer} {
    lassign [lrange [dict get $::side_rule $layer] end-3 end] d0 r0 d1 r1
    return [expr {($r1 - $r0) / ($d1 - $d0) * $::diode_diff}]
}

# Side-area ratio and required ratio by gate pin and layer, from the check's own report of a net.
proc ::net_pin_ratios {net report} {
    check_antennas -net [$net getName] -verbose -report_file $report
    set ratios {}
    set pin ""
    set layer ""
    set partial ""
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
            set partial ""
        } elseif {[regexp {^\s+Partial area ratio:\s+([0-9.]+)} $line -> partial]} {
        } elseif {[regexp {^\s+Required ratio:\s+([0-9.]+) \(Side area\)} $line -> required]} {
            if {$pin eq "" || $layer eq "" || $partial eq ""} {
                utl::error FLW 973 "Side-area ratio without its pin or layer in $report: $line"
            }
            lappend ratios [list $pin $layer $partial $required]
        }
    }
    close $stream
    return $ratios
}

proc ::flat_antenna_pins {block report} {
    set pins {}
    set checked 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "trg_sector"} continue
        foreach driver [$inst getITerms] {
            set net [$driver getNet]
            if {$net eq "NULL" || ![$driver isOutputSignal]} continue
            set driver_sides [lindex [dict get $::partition_outputs [[$driver getMTerm] getName]] 1]

            # gates of the net, as the top's check models them and as they are, and the top's diodes
            set model 0.0
            set real {}
            set top_diodes 0.0
            foreach iterm [$net getITerms] {
                set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
                if {[string match *__diode_* $key] && [dict exists $::cell_diff $key]} {
                    set top_diodes [expr {$top_diodes + [dict get $::cell_diff $key]}]
                }
                if {![$iterm isInputSignal]} continue
                set key [[$iterm getMTerm] getName]
                if {[[[$iterm getInst] getMaster] getName] eq "trg_sector"} {
                    if {![dict exists $::partition_inputs $key]} continue
                    lassign [dict get $::partition_inputs $key] gate diff area layers
                } else {
                    set key [[[$iterm getInst] getMaster] getName]/$key
                    if {![dict exists $::cell_gate $key]} continue
                    set gate [dict get $::cell_gate $key]
                    set area $gate
                    set diff 0.0
                    set layers {}
                }
                set model [expr {$model + $area}]
                dict set real [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [list $gate $diff $layers]
            }

            foreach entry [::net_pin_ratios $net $report] {
                lassign $entry pin layer partial required
                if {![dict exists $real $pin]} {
                    utl::error FLW 972 "The antenna check names pin $pin, which is not a gate of [$net getName]."
                }
                lassign [dict get $real $pin] gate diff layers
                set side [expr {$partial * $model}]
                if {[dict exists $driver_sides $layer]
                    && $required > [::side_ratio $layer [expr {$diff + $top_diodes}]] + 1.0} {
                    set side [expr {$side + [dict get $driver_sides $layer]}]
                }
                if {[dict exists $layers $layer]} {
                    lassign [dict get $layers $layer] inside inside_required
                    set side [expr {$side + $inside}]
                    set credit [expr {[::side_ratio $layer $diff] - $inside_required}]
                    if {$credit > 0} {
                        set required [expr {$required - $credit}]
                    }
                }
                set ratio [expr {$side / $gate}]
                incr checked
                if {$ratio <= $required} continue
                set count [expr {max(2, int(ceil(($ratio - $required) / [::diode_step $layer])))}]
                utl::info FLW 971 [format "%s at %s, %s: %.0f through the partitions against %.0f, %d diodes." \
                    [$net getName] $pin $layer $ratio $required $count]
                dict lappend pins [$net getName] [list $pin $layer $count through]
            }
        }
    }
    utl::info FLW 970 "Checked $checked pins and layers through the partitions, [dict size $pins] nets over."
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

# Places up to count diodes for a pin, each with its pin under a wire box of the net on the layer
# (the metal below, for a cut), nearest the pin first, and joins them to the net. Where no row lies
# under that layer's wires (over a channel, beside a macro), the wires of the layers below take the
# rest. Returns the new instances.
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
    set named [[[ord::get_db] getTech] findLayer $layer_name]
    if {[$named getType] eq "CUT"} {
        set named [$named getLowerLayer]
        set layer_name [$named getName]
    }
    set level [$named getRoutingLevel]
    set layers {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] < $level} {
            set layers [linsert $layers 0 [$layer getName]]
        }
    }
    set layers [linsert $layers 0 $layer_name]
    set placed {}
    foreach layer_name $layers {
        if {[llength $placed] >= $count} break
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
        foreach candidate [lsort -integer -index 0 $candidates] {
            if {[llength $placed] >= $count} break
            lassign $candidate distance x y0 y1 orient wire
            if {![::site_free $block $x $y0 [expr {$x + $width}] $y1]} continue
            set inst [odb::dbInst_create $block $master "ANTENNA_WIRE_[$net getId]_[llength $placed]_[incr ::diode_index]"]
            $inst setOrient $orient
            $inst setLocation $x $y0
            set box [[$inst findITerm $terminal] getBBox]
            lassign $wire wx0 wy0 wx1 wy1
            if {[$box xMax] <= $wx0 || [$box xMin] >= $wx1 || [$box yMax] <= $wy0 || [$box yMin] >= $wy1} {
                odb::dbInst_destroy $inst
                continue
            }
            $inst setPlacementStatus FIRM
            [$inst findITerm $terminal] connect $net
            dict lappend ::row_cells $y0 [list $x $y0 [expr {$x + $width}] $y1]
            lappend placed $inst
        }
    }
    return $placed
}

# Both checks' pins over the ratio, by net.
proc ::all_antenna_pins {block report flat_report} {
    set pins [::antenna_pins $report]
    dict for {name entries} [::flat_antenna_pins $block $flat_report] {
        foreach entry $entries {
            dict lappend pins $name $entry
        }
    }
    return $pins
}

# The partition's table, the smallest antenna cell and its diffusion area.
proc ::antenna_setup {} {
    ::read_partition_sides
    set ::diode_master ""
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] eq "CORE_ANTENNACELL"
                && ($::diode_master eq "" || [$master getWidth] < [$::diode_master getWidth])} {
                set ::diode_master $master
            }
        }
    }
    if {$::diode_master eq ""} {
        utl::error FLW 990 "No antenna cell in the libraries."
    }
    set key [$::diode_master getName]/[[lindex [$::diode_master getMTerms] 0] getName]
    if {![dict exists $::cell_diff $key]} {
        utl::error FLW 969 "No diffusion area for $key."
    }
    set ::diode_diff [dict get $::cell_diff $key]
}

# Diodes for every pin over, by net. Returns the nets.
proc ::place_antenna_diodes {block antenna_pins} {
    set nets {}
    dict for {name entries} $antenna_pins {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 986 "The antenna check names net $name, which is not in the design."
        }
        foreach entry $entries {
            lassign $entry pin layer count through
            set placed [::diodes_under_wire $block $net $pin $layer $::diode_master $count]
            utl::info FLW 991 "$pin ($layer): [llength $placed] diodes under the wire\
                ([join [lmap inst $placed {$inst getName}] {, }])."
            if {![llength $placed] && $through ne ""} {
                lappend ::guide_moves [list $net $layer]
            }
        }
        lappend nets $net
    }
    return $nets
}

# A net through the partitions with no row under its wires (in the channels between the copies)
# takes no diode, so its new guides on the layer over are moved two layers down, the same
# direction, and the top's wire no longer joins the driver's own wires on that layer.
proc ::move_guides_off {} {
    if {![info exists ::guide_moves]} {
        return
    }
    set tech [[ord::get_db] getTech]
    foreach move $::guide_moves {
        lassign $move net layer_name
        set level [[$tech findLayer $layer_name] getRoutingLevel]
        set target [$tech findRoutingLayer [expr {$level > 2 ? $level - 2 : $level + 2}]]
        set guides [$net getGuides]
        if {![llength $guides]} {
            utl::error FLW 968 "[$net getName] has no guides to move off $layer_name."
        }
        foreach guide $guides {
            set layer [$guide getLayer]
            set via [$guide getViaLayer]
            set box [$guide getBox]
            set rect [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbGuide_create $net [expr {[$layer getName] eq $layer_name ? $target : $layer}] \
                [expr {$via ne "NULL" && [$via getName] eq $layer_name ? $target : $via}] $rect [$guide isCongested]
            odb::dbGuide_destroy $guide
        }
        utl::info FLW 967 "[$net getName]: guides on $layer_name moved to [$target getName]."
    }
    set ::guide_moves {}
}

# Rounds of diodes and routing on the pins of both checks, at most three. Reports are written with
# the given stem. Returns the number of rounds.
proc ::antenna_rounds {block route_arguments stem} {
    ::antenna_setup
    set antenna_report ${stem}_antennas.log
    set flat_report ${stem}_antennas_net.log
    set antenna_pins [::all_antenna_pins $block $antenna_report $flat_report]
    set antenna_rounds 0
    if {[dict size $antenna_pins]} {
        remove_fillers
    }
    while {[dict size $antenna_pins] && $antenna_rounds < 3} {
        utl::info FLW 985 "Antenna round $antenna_rounds: [join [dict keys $antenna_pins] {, }] over the ratio."
        set nets [::place_antenna_diodes $block $antenna_pins]
        global_connect
        global_route -start_incremental -allow_congestion
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental -allow_congestion
        ::move_guides_off
        detailed_route {*}$route_arguments
        set antenna_pins [::all_antenna_pins $block $antenna_report $flat_report]
        incr antenna_rounds
    }
    if {$antenna_rounds > 0} {
        filler_placement $::env(FILL_CELLS)
        global_connect
    }
    return $antenna_rounds
}
