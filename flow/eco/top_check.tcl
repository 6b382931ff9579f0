set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set target_setup $::env(CHECK_SETUP_TARGET)
set target_hold $::env(CHECK_HOLD_TARGET)

# LIBRARIES OF ONE CORNER
# One corner a session, so that the partition view keeps its own clock-to-output.
set cell_corners {slow ss_100C_1v60 fast ff_n40C_1v95}
set rc_rules {slow max fast min}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $cell_corners $corner].lib
foreach sram {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty $::env(KIT_VIEWS)/${sram}_TT_1p8V_25C.lib
}
read_liberty $::env(SECTOR_VIEWS)/trg_sector_$corner.lib
read_db $::env(CHECK_ODB)

# CONSTRAINTS OF THE MODE
# As sign-off reads them, with the test controls held by case analysis.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted once a corner with the kit's rules for that corner, then read again by the other mode.
if {![file exists $::env(CHECK_SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file \
    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_rules $corner].calibre
  write_spef $::env(CHECK_SPEF).part
  file rename -force $::env(CHECK_SPEF).part $::env(CHECK_SPEF)
}
read_spef $::env(CHECK_SPEF)

# ENDPOINTS BELOW THE TARGET
proc below {delay target} {
  return [find_timing_paths -path_delay $delay -slack_max $target -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
}

set endpoints [open $::env(CHECK_ENDPOINTS) w]
set summary [format "ECO CHECK %-5s %-4s" $mode $corner]
foreach {check delay target} [list setup max $target_setup hold min $target_hold] {
  set failing [below $delay $target]
  foreach path_end $failing {
    puts $endpoints [format "%s %s %.4f" $check [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e9}]]
  }
  set worst [expr {[sta::worst_slack_cmd $delay] * 1e9}]
  append summary [format "  %s %+.3f ns, %d below %.3f" $check $worst [llength $failing] $target]
  if {[llength $failing]} {
    report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 3
  }
}
close $endpoints

report_tns -digits 3
puts $summary
