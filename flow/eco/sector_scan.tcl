# Scan-enable stage of the partition's change, on the database that the routing stage
# (sector_eco.tcl) wrote after its capped detailed route. It writes eco_scan_enable.odb, the
# router's violation report and the counts, which the finishing stage (sector_finish.tcl) starts
# from, so that a change to the finish does not route the scan enables again.
set start_database $::env(ECO_WORK)/eco_detailed_route.odb
set start_report $::env(ECO_WORK)/route_drc.rpt
source $::env(ECO_FLOW)/finish_setup.tcl

# SCAN ENABLE
# The routing stage hangs the new flops' scan enables on the scan_en port net, ahead of the
# buffer tree that serves the old flops. In a rehearsal on a one-pass route, those 48 loads across
# the core gave 4.3 ns of slew at ss at their pins and slowed the tree behind the port. Each new
# flop takes the scan-enable net of the nearest old flop instead, two new ones at most a net, and
# the nets whose pins change are routed again before the last violations are repaired.
set scan_port_net [$block findNet scan_en]
set scan_pins {}
set scan_leaves {}
foreach iterm [$scan_port_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCE" && ![dict exists $frozen_status [[$iterm getInst] getName]]} {
        lappend scan_pins $iterm
    }
}
if {[llength $scan_pins]} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental -allow_congestion
    foreach iterm $scan_pins {
        set inst [$iterm getInst]
        foreach other [::nearest_registers $block $inst 300] {
            set leaf [[$other findITerm SCE] getNet]
            if {$leaf eq "NULL" || $leaf eq $scan_port_net} continue
            if {[dict exists $scan_leaves [$leaf getName]] && [dict get $scan_leaves [$leaf getName]] >= 2} continue
            dict incr scan_leaves [$leaf getName]
            $iterm disconnect
            $iterm connect $leaf
            if {[$leaf getWire] ne "NULL"} {
                odb::dbWire_destroy [$leaf getWire]
            }
            break
        }
        if {[$iterm getNet] eq $scan_port_net} {
            utl::error FLW 967 "No scan-enable net found for [$inst getName]."
        }
    }
    if {[$scan_port_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$scan_port_net getWire]
    }
    global_route -end_incremental -allow_congestion
    detailed_route {*}$route_arguments
}
utl::info FLW 968 "Scan enables: [llength $scan_pins] new flops moved to [dict size $scan_leaves]\
    nets of the old tree."

write_db $::env(ECO_WORK)/eco_scan_enable.odb
file copy -force $::env(REPORTS_DIR)/eco_route_drc.rpt $::env(ECO_WORK)/scan_drc.rpt
set report [open $::env(ECO_WORK)/scan_summary.txt w]
puts $report "scan_enable_pins [llength $scan_pins]"
puts $report "scan_enable_nets [dict size $scan_leaves]"
close $report
