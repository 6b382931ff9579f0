set corner $::env(SECTOR_CORNER)
set stage $::env(SECTOR_ABSTRACT_SOURCE)
set libraries [dict create \
    slow sky130_fd_sc_hd__ss_100C_1v60.lib \
    typical sky130_fd_sc_hd__tt_025C_1v80.lib \
    fast sky130_fd_sc_hd__ff_n40C_1v95.lib]

# One corner a session, because a view written with several corners loaded takes the slow
# clock-to-output at the fast corner too.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $libraries $corner]
read_db results/$stage.odb

# CONSTRAINTS
# The stage's constraints without the port drivers. A driver on the clock port would be counted
# into every arc of the view.
set source [open results/$stage.sdc]
set target [open objects/abstract_$corner.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* $line]} {
        puts $target $line
    }
}
close $source
close $target
read_sdc objects/abstract_$corner.sdc

# PARASITICS
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[file exists results/$stage.spef]} {
    read_spef results/$stage.spef
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name trg_sector_$corner $::env(SECTOR_ABSTRACT)/trg_sector_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(SECTOR_ABSTRACT)/trg_sector.lef
