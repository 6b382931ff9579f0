source $::env(TOP_FLOW_DIR)/clock_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# CLOCK ROOTS
# A root buffer beside each clock pin gives the pin's driver one short net.
foreach clock {trig_clk fab_clk} {
  set box [[$block findBTerm $clock] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  insert_buffer -buffer_cell $::env(TOP_TRUNK_BUFFER) -net [get_nets $clock] -location [list $x $y] \
    -buffer_name ${clock}_root -net_name clknet_${clock}_root
}
set root_inst [[lindex [[[$block findBTerm trig_clk] getNet] getITerms] 0] getInst]

# TREE ROOT
# The tree builder's roots of trig_clk get one buffer in front of them at their centre, so that
# delay cells put ahead of the tree drive a single short net. Padded in front of two roots far
# apart, the last delay cell drove 171 fF with 2.4 ns of slew.
set tree_roots [lmap iterm [[[$root_inst findITerm X] getNet] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set iterm
}]
# The centre often falls on a partition or an SRAM, and the delay cells that balancing puts ahead
# of this buffer start at its place, so it goes to the nearest spot where cells may stand. Left on a
# macro, the chain was spread by legalization and its last cell drove 106 fF with 1.9 ns of slew.
if {[llength $tree_roots] > 1} {
  lassign [free_spot {*}[centre $tree_roots]] x y
  add_clock_cell tree $::env(TOP_TRUNK_BUFFER) $x $y [[$root_inst findITerm X] getNet] $tree_roots
  puts [format "clock: tree root buffer at %.1f %.1f um for %d roots" \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $tree_roots]]
}

# TRUNK
# The partition trunk and the north strip root join the clock once the tree is built, so that the
# tree builder neither sees nor buffers them. The north strip root hangs on the west tap.
set trunk_input [[$block findInst sector_clock_root] findITerm A]
$trunk_input connect [[$root_inst findITerm X] getNet]
set north_input [[$block findInst north_strip_clock] findITerm A]
$north_input connect [[[$block findInst sector_clock_west_tap] findITerm X] getNet]
update_parasitics

# SLEW AT THE SINKS
# The tree builder hangs a few far registers straight on upper nets, and some of its leaf nets span
# the die. The sinks of such a net are grouped by place, and each group gets a leaf buffer of its
# own at its centre, on the same net, so that every sink of the net keeps the same number of
# stages.
set slow_nets {}
foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical */clk*]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[[$iterm getInst] getMaster] getName] eq "trg_sector"} {
    continue
  }
  if {[get_property $pin slew_max] > $::env(TOP_CLOCK_SLEW)} {
    dict set slow_nets [[$iterm getNet] getName] 1
  }
}
set leaf_count 0
foreach net_name [dict keys $slow_nets] {
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set sinks [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_clock_buffer [$iterm getInst]]} {
      continue
    }
    set iterm
  }]
  foreach group [split_by_place $sinks $::env(TOP_CLOCK_GROUP)] {
    lassign [free_spot {*}[centre $group]] x y
    add_clock_cell leaf $::env(TOP_LEAF_BUFFER) $x $y $net $group
    incr leaf_count
  }
}
update_parasitics
puts "clock: $leaf_count leaf buffers on [dict size $slow_nets] nets with slow edges"

# LATE CLOCK GATES
# The tree builder puts the clock gates on the SRAMs' tree, and a gate's own tree below then makes
# its registers late, those of the link gate by most of a nanosecond. Such a gate is hung on the
# trunk's first net, beside the clock pin, and takes delay cells to meet the mean. Partitions and
# gates are padded again once both are placed, since each moves the mean a little.
set late_gates {}
set target [clock_mean trig_clk]
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {[clock_of [sta_pin $clock_pin]] ne "trig_clk"} {
    continue
  }
  set registers [registers_below [[$inst findITerm GCLK] getNet]]
  set off [expr {[group_mean $registers] - $target}]
  if {$off > $::env(TOP_GATE_LATE)} {
    $clock_pin disconnect
    $clock_pin connect [[[$block findInst sector_clock_root] findITerm X] getNet]
    lappend late_gates [list [$inst getName] $clock_pin $registers]
    puts [format "clock: %s registers %+.3f ns from the mean, hung on the trunk" [$inst getName] $off]
  }
}
update_parasitics
foreach gate $late_gates {
  lassign $gate name clock_pin registers
  pad [list $clock_pin] [clock_mean trig_clk] [list group_mean $registers]
}

# EARLY LEAVES
# The tree builder's leaves spread over half a nanosecond behind a gate whose sinks span the die,
# and the fabric clock's port registers sat 0.63 ns after its mean. They are padded before the
# partitions are balanced, because the padding moves the mean by a quarter of a nanosecond.
pad_early_leaves trig_clk
pad_early_leaves fab_clk

# PARTITIONS
# The partitions' registers must meet the mean of the top's registers.
read_partition_tree
balance_partitions

# FINAL TRIM
balance_partitions
foreach gate $late_gates {
  lassign $gate name clock_pin registers
  set off [pad [list $clock_pin] [clock_mean trig_clk] [list group_mean $registers]]
  puts [format "clock: %s registers %+.3f ns from the mean" $name $off]
}

# NORTH STRIP
set north_registers [registers_below [[[$block findInst north_strip_clock] findITerm X] getNet]]
set off [pad $north_input [clock_mean trig_clk] [list group_mean $north_registers]]
puts [format "clock: north strip registers %+.3f ns from the top's mean" $off]

puts [format "clock: trig_clk registers %.3f ns, partition registers %.3f ns, fab_clk registers %.3f ns" \
  [clock_mean trig_clk] [sector_mean] [clock_mean fab_clk]]
