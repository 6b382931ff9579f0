set block [ord::get_db_block]
set db [ord::get_db]
set scan_cells_before [llength [$block getInsts]]

# SCAN ENABLE
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# FLOPS AND THEIR TWINS
# Every flop of the partition is swapped, since it holds no synchronizer. The twin keeps the
# instance name, so that registers still match the synthesized netlist.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set scan_flops 0
foreach inst $flops {
    set master_name [[$inst getMaster] getName]
    set twin [$db findMaster [string map {__df __sdf} $master_name]]
    if {$twin eq "NULL"} {
        utl::error FLW 901 "No scan twin for [$inst getName] ($master_name)."
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable

    # Each flop shifts into itself until the chains are stitched by location after placement.
    set output [$scan findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${name}_scan_q"]
    }
    [$scan findITerm SCD] connect [$output getNet]
    incr scan_flops
}

utl::info FLW 902 "Scan replacement: $scan_flops flops swapped to their scan twins."
