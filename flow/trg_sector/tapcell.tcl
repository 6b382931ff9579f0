# Staggered taps 14 um apart keep every cell within 15 um of a tap of each of its wells.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1
