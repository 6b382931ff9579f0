source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_FLOW)/helpers.tcl
set start_time [clock seconds]

# FROZEN DATABASE
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_FROZEN_ODB)
read_sdc [file rootname $::env(ECO_FROZEN_ODB)].sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set cells_before [::cell_count $block]
file mkdir $::env(ECO_WORK)

# Every cell of the start keeps its site. Legalization, antenna diodes and fill then move only
# what the change adds, and the old status is given back before the database is written.
set frozen_status {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set frozen_status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
foreach inst [$block getInsts] {
    $inst setPlacementStatus LOCKED
}

# CONES
# Registers keep their names from synthesis. The patched netlist keeps the change's flags as nets
# of their own (ECO_KEPT), and the cone script maps what drives them and names the registers whose
# next state takes their AND with a flag (ECO_FOLD).
set registers [open $::env(ECO_WORK)/frozen_registers.txt w]
foreach inst [$block getInsts] {
    if {[::is_register $inst]} {
        puts $registers [string map {\\ {}} [$inst getName]]
    }
}
close $registers

exec python3 $::env(ECO_FLOW)/cones.py \
    --netlist $::env(ECO_SYNTH_NETLIST) \
    --liberty [lindex $::env(SLOW_LIB_FILES) 0] \
    --abc-script $::env(SCRIPTS_DIR)/abc_area.script \
    --dont-use $::env(DONT_USE_CELLS) \
    --registers $::env(ECO_WORK)/frozen_registers.txt \
    --kept $::env(ECO_KEPT) \
    --fold $::env(ECO_FOLD) \
    --out $::env(ECO_WORK)/patch.tcl >@ stdout 2>@ stderr
source $::env(ECO_WORK)/patch.tcl

# NEW GATES
foreach entry $eco_kept {
    lassign $entry ref name
    dict set ::eco_nets $ref [odb::dbNet_create $block $name]
}
set new_cells {}
foreach entry $eco_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin ref} $pins {
        set net [::resolve $block $ref]
        [$inst findITerm $pin] connect $net
        ::touch $net
    }
    lappend new_cells $inst
}

# FOLDED REGISTERS
# An AND gate in front of each folded register's data pin takes its frozen next state and the
# flag. It starts on the register's own site, so legalization puts it beside the register.
set fold_cells {}
set and_master [$db findMaster sky130_fd_sc_hd__and2_1]
foreach entry $eco_folds {
    lassign $entry name ref
    set register [$block findInst [::escaped $name]]
    if {$register eq "NULL"} {
        utl::error FLW 951 "Folded register $name is not in the frozen database."
    }
    set data [$register findITerm D]
    set old_net [$data getNet]
    set index [llength $fold_cells]
    set gate [odb::dbInst_create $block $and_master "eco_fold_$index"]
    set new_net [odb::dbNet_create $block "eco_fold_${index}_d"]
    $data disconnect
    $data connect $new_net
    [$gate findITerm A] connect $old_net
    [$gate findITerm B] connect [::resolve $block $ref]
    [$gate findITerm X] connect $new_net
    ::touch $old_net
    ::touch $new_net
    $gate setLocation {*}[$register getLocation]
    $gate setPlacementStatus PLACED
    lappend fold_cells $gate
}
utl::info FLW 952 "Cones: [llength $new_cells] gates added, [llength $fold_cells] registers folded."

# PLACEMENT
# Each new gate starts at the mean place of its drivers and loads, and spares of the same function
# take over the gates that would land near them. The placement script then moves each new cell to
# free sites nearby whose tracks the frozen wires leave open.
::spread $block $new_cells
set spares_used [::use_spares $block new_cells]
write_db $::env(ECO_WORK)/eco_patched.odb
exec env ECO_PLACE_IN=$::env(ECO_WORK)/eco_patched.odb ECO_PLACE_OUT=$::env(ECO_WORK)/places.txt \
    $::env(OPENROAD_EXE) -python -no_init -no_splash -exit $::env(ECO_FLOW)/place_change.py >@ stdout 2>@ stderr
set stream [open $::env(ECO_WORK)/places.txt]
while {[gets $stream line] >= 0} {
    lassign $line name x y orient
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
close $stream

# ELECTRICAL REPAIR
# Old cells, and every net with an old cell on it, are held, so that only nets among new cells are
# buffered and only new cells resized.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $frozen_status [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set old [expr {![dict exists $::touched_nets [$net getName]] || [$net getBTermCount] > 0}]
    foreach iterm [$net getITerms] {
        if {$old} break
        set old [dict exists $frozen_status [[$iterm getInst] getName]]
    }
    if {$old} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
foreach object $held {
    $object setDoNotTouch 0
}
set repair_buffers [expr {[::cell_count $block] - $cells_before - [llength $new_cells]
    - [llength $fold_cells]}]
utl::info FLW 955 "Electrical repair: $repair_buffers buffers added."

# LEGALIZATION
# New cells get their supplies before routing, and each keeps a free site on either side.
global_connect
source $::env(SECTOR_FLOW)/padding.tcl
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $frozen_status [$inst getName]]} {
        lappend added $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                ::touch [$iterm getNet]
            }
        }
    }
}
set_placement_padding -instances [lmap inst $added {sta::find_instance [$inst getName]}] -left 1 -right 1
detailed_placement
check_placement -verbose
set displacement 0
foreach inst $fold_cells entry $eco_folds {
    set register [$block findInst [::escaped [lindex $entry 0]]]
    lassign [$inst getLocation] x y
    lassign [$register getLocation] register_x register_y
    set displacement [expr {max($displacement, abs($x - $register_x) + abs($y - $register_y))}]
}
utl::info FLW 957 [format "Folding gates lie within %.1f um of their registers." [expr {double($displacement) / $units}]]

# TIMING AT PLACEMENT
estimate_parasitics -placement
report_checks -through [get_nets eco_*] -path_delay max -format end -group_path_count 5
set setup_slack [::eco_slack max]
set hold_slack [::eco_slack min]
utl::info FLW 954 [format "Paths through the change after placement: setup %.3f ns, hold %.3f ns." \
    $setup_slack $hold_slack]

# NETS TO ROUTE
# Only the nets whose pins changed lose their wires. The held route (held_route.py) routes them in
# a session of its own, with every other net keeping its frozen wires and vias.
set rerouted 0
foreach name [dict keys $::touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
utl::info FLW 970 "Nets with a changed pin: [dict size $::touched_nets], $rerouted of them with frozen wires."
write_db $::env(ECO_WORK)/eco_placed.odb

# STATE FOR THE FINISHING STAGE
set report [open $::env(ECO_WORK)/frozen_status.txt w]
dict for {name status} $frozen_status {
    puts $report [list $name $status]
}
close $report
set report [open $::env(ECO_WORK)/route_summary.txt w]
puts $report "frozen_database $::env(ECO_FROZEN_ODB)"
puts $report "registers_folded [llength $fold_cells]"
puts $report "gates_added [llength $new_cells]"
puts $report "spares_used [llength $spares_used]"
puts $report "repair_buffers_added $repair_buffers"
puts $report "cells_before $cells_before"
puts $report "nets_changed [dict size $::touched_nets]"
puts $report "nets_with_frozen_wires $rerouted"
puts $report [format "placed_eco_setup_slack_ns %.3f" $setup_slack]
puts $report [format "placed_eco_hold_slack_ns %.3f" $hold_slack]
puts $report "route_minutes [expr {([clock seconds] - $start_time) / 60}]"
close $report
puts [exec cat $::env(ECO_WORK)/route_summary.txt]
