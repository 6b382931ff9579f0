set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc ::is_buffer {iterm} {
    set cell [lindex [get_lib_cells [[[$iterm getInst] getMaster] getName]] 0]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

# Net that a chain should start from: past the port buffer where the placer inserted one.
proc ::inner_net {terminal} {
    set net [$terminal getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [::is_buffer $iterm]} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }
    return $net
}

# SCAN CHAINS
# The flops are split south to north into four stripes of equal count. Each chain runs east along
# the south half of its stripe and comes back west along the north half, so that both ends lie
# near the west edge with the scan pins.
set flops {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
set flops [lsort -integer -index 1 $flops]
set chains 4
set total [llength $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set outward [lsort -integer -index 0 [lrange $flops $first [expr {$middle - 1}]]]
    set homeward [lsort -integer -decreasing -index 0 [lrange $flops $middle $last]]

    set source_net [::inner_net [$block findBTerm "scan_in\[$chain\]"]]
    foreach entry [concat $outward $homeward] {
        set inst [lindex $entry 2]
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $source_net
        set source_net [[$inst findITerm Q] getNet]
    }

    # The output was tied low in the netlist. The chain now drives it through the port buffer,
    # which the placer leaves out on a tied port, so one is added there. Without it the last
    # flop's own loads would share the port's net.
    set output [$block findBTerm "scan_out\[$chain\]"]
    set driver [[$output getNet] getFirstOutput]
    if {$driver ne "NULL" && [::is_buffer $driver]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $source_net
    } else {
        set port_net [odb::dbNet_create $block "scan_out_port$chain"]
        $output disconnect
        $output connect $port_net
        set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_4] "scan_out_buffer$chain"]
        [$buffer findITerm A] connect $source_net
        [$buffer findITerm X] connect $port_net
        set pin [$output getBBox]
        $buffer setLocation [[$block getCoreArea] xMin] [$pin yMin]
        $buffer setPlacementStatus PLACED
    }
    utl::info FLW 903 "Scan chain $chain: [expr {$last - $first + 1}] flops."
}

# Tie cells that drove only the scan outputs.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            set loaded 1
        }
    }
    if {!$loaded} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
}

# SPARE CELLS
# Gates for the late change, near the units that it touches: two of each kind beside the
# centre of each unit, inputs tied low. Legalization finds them a site.
set spare_kinds {inv_2 buf_2 nand2_2 nor2_2 and2_2 or2_2 xor2_2 xnor2_2 a21oi_2 o21ai_2 a22oi_2 mux2_2}
set spares {}
foreach unit {neighbor classify} {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach inst [$block getInsts] {
        if {[string match "u_${unit}?*" [$inst getName]]} {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 904 "No cells of u_$unit found for the spare cells."
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]

    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] "spare_${unit}_tie"]
    set low [odb::dbNet_create $block "spare_${unit}_low"]
    [$tie findITerm LO] connect $low
    $tie setLocation $centre_x $centre_y
    $tie setPlacementStatus PLACED
    lappend spares $tie

    set slot 0
    foreach kind $spare_kinds {
        for {set copy 0} {$copy < 2} {incr copy} {
            set master [$db findMaster sky130_fd_sc_hd__$kind]
            set spare [odb::dbInst_create $block $master "spare_${unit}_${kind}_$copy"]
            foreach iterm [$spare getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            incr slot
            set x [expr {$centre_x + (($slot % 6) - 3) * 8 * $dbu}]
            set y [expr {$centre_y + (($slot / 6) - 2) * 8 * $dbu}]
            $spare setLocation $x $y
            $spare setPlacementStatus PLACED
            lappend spares $spare
        }
    }
}

# Supplies first, because global_connect passes over cells that are marked do not touch.
global_connect
foreach inst $spares {
    $inst setDoNotTouch 1
}
foreach unit {neighbor classify} {
    [$block findNet "spare_${unit}_low"] setDoNotTouch 1
}
utl::info FLW 905 "Spare cells: [llength $spares] placed, ties included."
