# GLOBAL CONNECTIONS
# The SRAMs name their supplies vccd1 and vssd1.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Partitions, SRAMs and the keep-out block met1 to met4, so only the met5 straps cross them. The met4
# pitch is twice the stock one, which leaves the side strips more vertical tracks for the buses.
define_pdn_grid -name top -voltage_domains CORE -pins met5
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.6 -pitch 54.28 -offset 27.14
add_pdn_stripe -grid top -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# PARTITIONS
# Their supply pins are met4 straps, joined from the met5 straps above.
define_pdn_grid -name sectors -voltage_domains CORE -macro -cells trg_sector \
  -halo $::env(TOP_MACRO_HALO) -grid_over_boundary
add_pdn_connect -grid sectors -layers {met4 met5}

# SRAMS
# The met5 straps land on the vertical met4 sides of each ring.
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8} \
  -halo $::env(TOP_MACRO_HALO) -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}
