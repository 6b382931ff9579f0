# CONSTRAINTS AGAINST THE TREE
# Port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SECTOR_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper

source $::env(SECTOR_FLOW)/padding.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
