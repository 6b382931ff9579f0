source $::env(SECTOR_CONSTRAINTS)/trg_sector_func.sdc

# TEST CONTROLS
# The flow times scan_en and test_mode as ordinary inputs, so that repair also fixes hold on the
# shift paths. Sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
