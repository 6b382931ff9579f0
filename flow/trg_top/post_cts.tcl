# BALANCE
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
detailed_placement

# TRIM AFTER LEGALIZATION
# Legalization moves the delay cells off the spots where they were measured, so the partitions are
# balanced once more on the legal places.
update_parasitics
balance_partitions
detailed_placement
update_parasitics
report_clock_wires
puts [format "clock: legal places, trig_clk registers %.3f ns, partition registers %.3f ns" \
  [clock_mean trig_clk] [sector_mean]]

# PORT BUDGETS ON THE BALANCED TREE
# Port delays count from the mean clock arrival, which exists only once the tree is built and
# balanced, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# CLOCK NET RULES
# Repair after global routing stopped with a heap underflow on trig_clk (GRT-0183) while the tree's
# nets kept their non-default rule, so the rule is taken off here.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
