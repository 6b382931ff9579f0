set corner $::env(VIEWS_CORNER)
set stdcell_libs [dict create \
    slow sky130_fd_sc_hd__ss_100C_1v60.lib \
    typical sky130_fd_sc_hd__tt_025C_1v80.lib \
    fast sky130_fd_sc_hd__ff_n40C_1v95.lib]

# LIBRARIES OF ONE CORNER
# One corner a session, because a view written with several corners loaded takes the slow
# clock-to-output at the fast corner too. The SRAMs have a typical view only, so every corner
# uses it, with the derate that the constraints give them.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $stdcell_libs $corner]
foreach sram {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty $::env(KIT_VIEWS)/${sram}_TT_1p8V_25C.lib
}
read_liberty $::env(SECTOR_VIEWS)/trg_sector_$corner.lib
read_db $::env(VIEWS_ODB)

# CONSTRAINTS
# The stage's constraints without the port drivers. A driver on a clock port would be counted
# into every arc of the view.
set source [open $::env(VIEWS_SDC)]
set target [open $::env(VIEWS_WORK)/views_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $::env(VIEWS_WORK)/views_$corner.sdc

# PARASITICS
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {$::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name trg_top_$corner $::env(VIEWS_OUT)/trg_top_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/trg_top.lef
