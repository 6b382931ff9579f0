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

# CHANGED REGISTERS
# Each changed register will read its new cone, so its data pin leaves the old net here and the
# old cone is swept back from it, as far as gates drive nothing else. Cells and nets are destroyed
# before the incremental route starts, because its update stopped on a destroyed net
# (segmentation fault in updateDirtyRoutes).
set old_nets {}
foreach entry $eco_changed_registers {
    set name [lindex $entry 0]
    set inst [$block findInst [::escaped $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 951 "Changed register $name is not in the frozen database."
    }
    set data [$inst findITerm D]
    lappend old_nets [$data getNet]
    ::touch [$data getNet]
    $data disconnect
}
set removed [::sweep $block $old_nets]
set report [open $::env(ECO_WORK)/removed_cells.txt w]
puts $report [join $removed \n]
close $report

# OLD NETS WITH NEW LOADS
# Register outputs and ports that the cones read gain a load. Their wires, and those of the nets
# that lost a load above, go before the incremental route starts, so that it counts their tracks
# as free. Nets that only lost a load keep their guides, which still cover every pin.
set new_names {}
foreach entry $eco_new_registers {
    dict set new_names [lindex $entry 0] 1
}
foreach entry [concat $eco_cells $eco_new_registers] {
    foreach {pin ref} [lindex $entry 2] {
        if {[regexp {^reg:(.*):[A-Z_]+$} $ref -> name] && ![dict exists $new_names $name]
            || [string match port:* $ref]} {
            ::touch [::resolve $block $ref]
        }
    }
}
foreach name [dict keys $::touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ROUTING SETTINGS
# The incremental route starts before the new cells exist, so that every new connection marks its
# net for global routing. It reads the frozen wires as used tracks, where the changed nets
# overflow. Its congestion loop then rips up untouched nets nearby (4,700 in the rehearsal), and the
# detailed router ended its first pass at 69,237 violations (eco-sector-2). -allow_congestion skips
# that loop, so only the changed nets get new guides and the detailed router sorts out their
# overflow. ECO_REROUTE=all routes every net again from a fresh global route instead.
::routing_settings
if {$::env(ECO_REROUTE) ne "all"} {
    global_route -start_incremental -allow_congestion
}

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
foreach entry $eco_changed_registers {
    lassign $entry name ref
    set data [[$block findInst [::escaped $name]] findITerm D]
    $data connect [::resolve $block $ref]
    ::touch [$data getNet]
}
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

# ELECTRICAL REPAIR
# The cones are mapped for area without buffers, and some new gates drove 2.1 ns of slew at ss,
# over the Liberty limit of 1.5 ns. Old cells, and every net with an old cell on it, are held as
# do not touch, so that only nets among new cells are buffered and only new cells resized. The
# resizer stops with an error (RSZ-3006) where it would buffer in front of a held pin.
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

# TIMING AT PLACEMENT
# The paths through the change had 3.5 ns of setup slack here and 1.9 ns at global route
# (eco-sector-2), so the new cones need no setup repair. A setup repair held to the new cells found
# nothing to do on them and gave up on 3,487 frozen endpoints, whose slack on placement estimates
# ignores the frozen wires, so it is not run.
estimate_parasitics -placement
utl::info FLW 960 [format "Paths through the change after placement: setup %.3f ns, hold %.3f ns." \
    [::eco_slack max] [::eco_slack min]]
foreach object $held {
    $object setDoNotTouch 0
}
set repair_buffers [expr {[::cell_count $block] - $cells_before + [llength $removed]
    - [llength $new_cells] - [llength $new_registers]}]
utl::info FLW 955 "Electrical repair: $repair_buffers buffers added."

# LEGALIZATION
# New cells get their supplies before routing. Without them the router took each rail over a new
# cell for a short that it could not repair, and ended its first pass at over 20,000 violations.
# Met1 shorts were most of the violations of eco-sector-1, where new gates abutted old ones, so
# every new cell keeps two sites free on either side.
global_connect
source $::env(SECTOR_FLOW)/padding.tcl
set_placement_padding -instances [lmap inst [concat $new_cells $new_registers] {
    sta::find_instance [$inst getName]
}] -left 2 -right 2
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
# Every signal and clock net is routed again from a fresh global route, around the locked old
# cells and their clock tree. Routing only the changed nets over the frozen wires had not converged
# after ten passes and an hour (1,025 violations, eco-sector-1), padding the new cells changed
# little (eco-sector-5), and both letting the incremental route rip up more nets (eco-sector-2)
# and keeping its guides for a full reroute (eco-sector-3) made the first pass worse. The global
# route skips antenna repair, which crashed in this session (eco-sector-4); the detailed route's
# repair below covers it. ECO_REROUTE=changed keeps the incremental method.
if {$::env(ECO_REROUTE) eq "all"} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            ::touch $net
            odb::dbWire_destroy [$net getWire]
        }
    }
    pin_access
    global_route -congestion_iterations 30 -allow_congestion -verbose
} else {
    foreach name [dict keys $::touched_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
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
# A full route of the changed partition stood at 20 violations from its fifteenth pass on, with
# passes of several minutes (eco-sector-6), so the route stops after ECO_ROUTE_ITERATIONS passes.
# What is left goes to the finishing stage (sector_finish.tcl), a session of its own on the
# database written here, so that the repair of the last violations can run again without the
# route.
write_db $::env(ECO_WORK)/eco_global_route.odb
set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_arguments

write_db $::env(ECO_WORK)/eco_detailed_route.odb
file copy -force $::env(REPORTS_DIR)/eco_route_drc.rpt $::env(ECO_WORK)/route_drc.rpt

# STATE FOR THE FINISHING STAGE
# The status of every cell of the start database, which the finishing stage gives back, and the
# figures of this stage for the summary.
set report [open $::env(ECO_WORK)/frozen_status.txt w]
dict for {name status} $frozen_status {
    puts $report [list $name $status]
}
close $report
set report [open $::env(ECO_WORK)/route_summary.txt w]
puts $report "frozen_database $::env(ECO_FROZEN_ODB)"
puts $report "registers_added [llength $new_registers]"
puts $report "registers_rewired [llength $eco_changed_registers]"
puts $report "gates_added [llength $new_cells]"
puts $report "repair_buffers_added $repair_buffers"
puts $report "spares_used [llength $spares_used]"
puts $report "gates_removed [llength $removed]"
puts $report "cells_before $cells_before"
puts $report "nets_touched [dict size $::touched_nets]"
puts $report "scan_chains $chain_lengths"
puts $report [format "grt_eco_setup_slack_ns %.3f" $setup_slack]
puts $report [format "grt_eco_hold_slack_ns %.3f" $hold_slack]
puts $report "route_violations_first [regexp -all -line {^violation type:} [exec cat $::env(ECO_WORK)/route_drc.rpt]]"
puts $report "route_minutes [expr {([clock seconds] - $start_time) / 60}]"
close $report
puts [exec cat $::env(ECO_WORK)/route_summary.txt]
