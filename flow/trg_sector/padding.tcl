# A tie cell that abuts some gates breaks the poly spacing rule npc.2, so it keeps a site free on
# either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Two free sites beside each spare leave room for the late change to wire into them.
set spares {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spares [$inst getName]
    }
}
if {[llength $spares]} {
    set_placement_padding -instances [get_cells $spares] -left 2 -right 2
}
