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
set cells_before [::cell_count $block]
file mkdir $::env(ECO_WORK)

# Every cell of the start keeps its site. Detailed placement, antenna diodes and fill then move
# only what the change adds, and the old status is given back before the database is written.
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
# Registers keep their names from synthesis, so the frozen ones are listed for the cone script,
# which copies what the new and changed registers read from the patched netlist.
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
    --out $::env(ECO_WORK)/patch.tcl >@ stdout 2>@ stderr
source $::env(ECO_WORK)/patch.tcl

# NEW REGISTERS
set scan_enable [$block findNet scan_en]
set new_registers {}
foreach entry $eco_new_registers {
    lassign $entry name master pins
    set twin [$db findMaster [string map {__df __sdf} $master]]
    set inst [odb::dbInst_create $block $twin [::escaped $name]]
    set q_net [odb::dbNet_create $block "eco_[llength $new_registers]_q"]
    [$inst findITerm Q] connect $q_net
    [$inst findITerm SCE] connect $scan_enable
    dict set ::eco_nets "reg:$name:Q" $q_net
    lappend new_registers $inst
    ::touch $q_net
}

# NEW GATES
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
foreach entry $eco_new_registers inst $new_registers {
    foreach {pin ref} [lindex $entry 2] {
        [$inst findITerm $pin] connect [::resolve $block $ref]
    }
}

# CHANGED REGISTERS
# Each changed register reads its new cone. The old cone is swept back from its data pin, as far
# as gates drive nothing else.
set old_nets {}
foreach entry $eco_changed_registers {
    lassign $entry name ref
    set inst [$block findInst [::escaped $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 951 "Changed register $name is not in the frozen database."
    }
    set data [$inst findITerm D]
    lappend old_nets [$data getNet]
    $data disconnect
    $data connect [::resolve $block $ref]
    ::touch [$data getNet]
}
set removed [::sweep $block $old_nets]
set report [open $::env(ECO_WORK)/removed_cells.txt w]
puts $report [join $removed \n]
close $report
utl::info FLW 952 "Cones: [llength $new_registers] registers and [llength $new_cells] gates added,\
    [llength $eco_changed_registers] registers rewired, [llength $removed] dead gates removed."

# PLACEMENT
# Each new cell starts at the mean place of what it connects to, then spares of the same function
# take over the gates that would land near them. The rest are spread by global placement around
# the locked old cells, at a low density, so that they do not pack into a few pockets of
# whitespace under the old wiring.
::spread $block [concat $new_cells $new_registers]
set spares_used [::use_spares $block new_cells]
foreach inst [concat $new_cells $new_registers] {
    $inst setPlacementStatus NONE
}
global_placement -incremental -density $::env(ECO_DENSITY)

# ROUTING SETTINGS
# The partition's own layer limits and adjustments, so that the incremental global route sees the
# capacity that routed the frozen database. The netlist edits that destroy cells and nets are made
# before the incremental route starts, because its update stopped on a destroyed net (segmentation
# fault in updateDirtyRoutes); only the legalization, clock and scan edits fall inside it.
set_global_routing_layer_adjustment met1 0.55
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -start_incremental

# LEGALIZATION
# New cells get their supplies before routing. Without them the router took each rail over a new
# cell for a short that it could not repair, and ended its first pass at over 20,000 violations.
global_connect
source $::env(SECTOR_FLOW)/padding.tcl
detailed_placement
check_placement -verbose

# CLOCK
# Each new register hangs on the clock leaf of the nearest old one, two new ones at most a leaf.
set leaves {}
foreach inst $new_registers {
    set neighbors [::nearest_registers $block $inst 300]
    foreach other $neighbors {
        set leaf [[$other findITerm CLK] getNet]
        if {[dict exists $leaves [$leaf getName]] && [dict get $leaves [$leaf getName]] >= 2} continue
        dict incr leaves [$leaf getName]
        [$inst findITerm CLK] connect $leaf
        ::touch $leaf
        break
    }
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
        utl::error FLW 953 "No clock leaf found for [$inst getName]."
    }
}

# SCAN
source $::env(ECO_FLOW)/scan_insert.tcl

# ROUTING
# The changed nets and the old nets with wiring over a new cell are routed again. ECO_REROUTE=all
# destroys every signal wire after the incremental global route instead, and the detailed router
# then starts again from the guides, as the first route did.
set covered [::nets_over $block [concat $new_cells $new_registers]]
foreach net $covered {
    ::touch $net
}
utl::info FLW 957 "Nets with wiring over the new cells: [llength $covered]."
foreach name [dict keys $::touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# The other wires go only after the incremental route, which otherwise routes every net again and
# stops on congestion (GRT-0232).
if {$::env(ECO_REROUTE) eq "all"} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            ::touch $net
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# TIMING
# The frozen nets are timed here on global-route estimates, which put paths that signed off
# (scan_en into the mirror flops) 0.5 ns below zero, so repair_timing would rework frozen logic.
# Only the paths through the new nets are judged, and they are judged again after extraction.
estimate_parasitics -global_routing
report_checks -through [get_nets eco_*] -path_delay max -format end -group_path_count 5
report_checks -through [get_nets eco_*] -path_delay min -format end -group_path_count 5
set setup_slack [::eco_slack max]
set hold_slack [::eco_slack min]
utl::info FLW 954 [format "Paths through the change after global routing: setup %.3f ns, hold %.3f ns." \
    $setup_slack $hold_slack]

# DETAILED ROUTE
set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_arguments

# ANTENNAS
# Rerouted long nets can break the ratio again, so the repair runs until the check is clean.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_arguments
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set setup_slack [::eco_slack max]
set hold_slack [::eco_slack min]
report_checks -through [get_nets eco_*] -path_delay max -format full_clock_expanded
report_checks -through [get_nets eco_*] -path_delay min -format full_clock_expanded
utl::info FLW 956 [format "Paths through the change after extraction: setup %.3f ns, hold %.3f ns." \
    $setup_slack $hold_slack]

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
foreach inst [$block getInsts] {
    if {[dict exists $frozen_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $frozen_status [$inst getName]]
    } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# RESULTS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $::env(ECO_FROZEN_ODB)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc

set report [open $::env(ECO_WORK)/eco_summary.txt w]
puts $report "frozen_database $::env(ECO_FROZEN_ODB)"
puts $report "registers_added [llength $new_registers]"
puts $report "registers_rewired [llength $eco_changed_registers]"
puts $report "gates_added [llength $new_cells]"
puts $report "spares_used [llength $spares_used]"
puts $report "gates_removed [llength $removed]"
puts $report "cells_before $cells_before"
puts $report "cells_after [::cell_count $block]"
puts $report "nets_touched [dict size $::touched_nets]"
puts $report "antenna_rounds $rounds"
puts $report "scan_chains $chain_lengths"
puts $report [format "eco_setup_slack_ns %.3f" $setup_slack]
puts $report [format "eco_hold_slack_ns %.3f" $hold_slack]
puts $report [format "worst_setup_slack_ns %.3f" [sta::worst_slack -max]]
puts $report [format "worst_hold_slack_ns %.3f" [sta::worst_slack -min]]
puts $report "minutes [expr {([clock seconds] - $start_time) / 60}]"
close $report
puts [exec cat $::env(ECO_WORK)/eco_summary.txt]
