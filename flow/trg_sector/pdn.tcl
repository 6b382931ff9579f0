# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The met4 straps are the partition's supply pins. The top crosses them with its met5 straps and
# joins the two in a macro grid, so nothing of the partition's grid lies above met4.
# Each strap takes a via stack at every rail, which closes three or four met2 tracks and notches
# met3, so the straps of a net stand 80 um apart. A rail then carries its current at most 40 um,
# which drops a few microvolts.
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 80.0 -spacing 38.4 -offset 10.0
add_pdn_connect -grid core -layers {met1 met4}
