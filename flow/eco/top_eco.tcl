source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_FLOW)/top_procs.tcl
source $::env(ECO_FLOW)/finish_procs.tcl
set start_time [clock seconds]

# CLOSED TOP
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
file mkdir $::env(ECO_WORK)
set summary [open $::env(ECO_WORK)/eco_summary.txt w]
puts $summary "start_database $::env(ECO_START_ODB)"
file copy -force [file rootname $::env(ECO_START_ODB)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# PARTITION VIEWS
# The partition keeps its outline and pins through its ECO, so the four copies stand as they are
# only if the new LEF matches the frozen one that the top was routed with. The database already
# carries the new master (top_master.tcl). Antenna areas can change behind the pins, so changed
# pins are listed.
lassign [::lef_macro $::env(ECO_SECTOR_LEF) $units] lef_size lef_shapes lef_antenna
lassign [::lef_macro $::env(ECO_FROZEN_SECTOR_LEF) $units] db_size db_shapes frozen_antenna
if {$lef_size ne $db_size} {
  utl::error FLW 972 "The new partition LEF is $lef_size, the frozen one $db_size database units."
}
set pins_differ {}
foreach pin [lsort -unique [concat [dict keys $lef_shapes] [dict keys $db_shapes]]] {
  if {![dict exists $lef_shapes $pin] || ![dict exists $db_shapes $pin]
      || [dict get $lef_shapes $pin] ne [dict get $db_shapes $pin]} {
    lappend pins_differ $pin
  }
}
if {[llength $pins_differ]} {
  utl::error FLW 973 "[llength $pins_differ] partition pins differ from the frozen LEF,\
    first [lrange $pins_differ 0 4]."
}
utl::info FLW 974 "Partition LEF matches the frozen one: [dict size $db_shapes] pins."

set antenna_changes {}
foreach pin [dict keys $lef_shapes] {
  set new [expr {[dict exists $lef_antenna $pin] ? [dict get $lef_antenna $pin] : {}}]
  set old [expr {[dict exists $frozen_antenna $pin] ? [dict get $frozen_antenna $pin] : {}}]
  if {$new ne $old} {
    lappend antenna_changes "$pin {$old} {$new}"
  }
}
set channel [open $::env(ECO_WORK)/antenna_changes.txt w]
puts $channel [join $antenna_changes \n]
close $channel
if {[llength $antenna_changes]} {
  utl::warn FLW 975 "Antenna areas changed on [llength $antenna_changes] partition pins, see antenna_changes.txt."
}
puts $summary "partition_pins [dict size $db_shapes]"
puts $summary "partition_pins_new_antenna [llength $antenna_changes]"

# ENDPOINTS TO REPAIR
# The checks of both modes list every endpoint below its target with the new views. Names are
# split, not read as lists, to keep their escaped brackets.
set endpoints [dict create setup {} hold {}]
foreach path [glob -nocomplain $::env(ECO_CHECK_DIR)/start_*.endpoints] {
  foreach line [::read_lines $path] {
    lassign [split $line " "] check pin slack
    if {$pin ne ""} {
      dict set endpoints $check $pin 1
    }
  }
}
set setup_count [dict size [dict get $endpoints setup]]
set hold_count [dict size [dict get $endpoints hold]]
puts $summary "setup_endpoints $setup_count"
puts $summary "hold_endpoints $hold_count"

proc finish_unchanged {summary reason} {
  utl::info FLW 976 "$reason The database is written as it was read."
  file copy -force $::env(ECO_START_ODB) $::env(RESULTS_DIR)/6_1_fill.odb
  puts $summary "changed 0"
  puts $summary "minutes [expr {([clock seconds] - $::start_time) / 60}]"
  close $summary
  puts [exec cat $::env(ECO_WORK)/eco_summary.txt]
  exit
}

# Top nets that cross the new partition obstructions (top_master.tcl) are routed again.
set crossing_nets [lsearch -all -inline -not [::read_lines [file rootname $::env(ECO_START_ODB)].crossing] {}]
puts $summary "nets_crossing_partition [llength $crossing_nets]"

# ANTENNAS THROUGH THE PARTITIONS
# The changed partition has its own wires behind the pins, so the start is checked with them as the
# frozen top's clean-up stage checks it (antenna_procs.tcl). A pin over gets diodes under its
# net's wire, and the net is routed again.
source $::env(ECO_FLOW)/../trg_top/antenna_procs.tcl
::antenna_setup
set antenna_pins [::all_antenna_pins $block $::env(REPORTS_DIR)/eco_start_antennas.log \
  $::env(REPORTS_DIR)/eco_start_antennas_net.log]
puts $summary "antenna_nets_start [dict size $antenna_pins]"

if {$setup_count + $hold_count == 0 && ![llength $crossing_nets] && ![dict size $antenna_pins]} {
  finish_unchanged $summary "Every endpoint meets its target with the new partition views."
}

# CONSTRAINTS AND PARASITICS
# The flow's constraints leave the test controls free, so that repair sees the shift paths too.
# Each corner takes the parasitics that its check extracted.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
utl::info FLW 977 [format "Flow constraints before repair: setup %.3f ns, hold %.3f ns." $setup_before $hold_before]

# CELLS FREE TO CHANGE
# Only the cells and nets on the worst path to each listed endpoint may change. Every other cell
# and net is marked do not touch for the repair, and the marks are taken off afterwards.
set free_cells {}
set free_nets {}
foreach pin [dict keys [dict get $endpoints setup]] {
  ::path_objects max $pin free_cells free_nets
}
foreach pin [dict keys [dict get $endpoints hold]] {
  ::path_objects min $pin free_cells free_nets
}
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  if {![dict exists $free_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
utl::info FLW 978 "[dict size $free_cells] cells and [dict size $free_nets] nets free for repair."
puts $summary "cells_free [dict size $free_cells]"

# REPAIR
# Setup repair only sizes cells and swaps pins. Its buffering moves reconnect loads off the listed
# paths, and stopped with ODB-0373 on such a net marked do not touch. No buffer is removed, so every
# cell of the start stays in the result.
set before [::snapshot $block]
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set setup_margin [expr {max($::env(ECO_SETUP_TARGET), $::env(SETUP_SLACK_MARGIN))}]
set hold_margin [expr {max($::env(ECO_HOLD_TARGET), $::env(HOLD_SLACK_MARGIN))}]
if {$setup_count} {
  repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap -skip_buffer_removal -verbose
}
if {$hold_count} {
  repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -verbose
}
foreach object $held {
  $object setDoNotTouch 0
}
utl::info FLW 979 [format "Flow constraints after repair: setup %.3f ns, hold %.3f ns." \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# PLACEMENT
# Cells that kept their master keep their site, so the legalizer moves only new and resized ones.
set repaired [::changes $before [::snapshot $block]]
set changed_cells [concat [dict get $repaired added] [dict get $repaired resized]]
set status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed_cells [$inst getName]] < 0} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
dict for {name old} $status {
  [$block findInst $name] setPlacementStatus $old
}
check_placement -verbose

set change [::changes $before [::snapshot $block]]
set changed_count 0
foreach kind {added removed resized moved rewired} {
  incr changed_count [llength [dict get $change $kind]]
}
if {$changed_count == 0 && ![llength $crossing_nets] && ![dict size $antenna_pins]} {
  finish_unchanged $summary "Repair changed no cell."
}

# ROUTING
# The nets of changed cells and the nets that cross the new obstructions lose their wires; every
# other net keeps its own. The incremental global route then closes, and a global route of the
# whole top gives guides to exactly the nets without wires, which the router routes around the
# kept ones. A global route read from the database's guides is not available, since the top comes
# through DEF (top_master.tcl), and the incremental route alone gave no guides to nets whose wires
# were taken off by hand.
set antenna_nets [lmap net [::place_antenna_diodes $block $antenna_pins] {$net getName}]
set routed {}
foreach name [lsort -unique [concat [dict get $change nets] $crossing_nets $antenna_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  lappend routed $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
::move_guides_off
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
      && ![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted} {
  utl::error FLW 993 "$unrouted nets have neither wires nor guides after the global route."
}

set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var route_arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_arguments

# ANTENNAS
# Routed nets can break the ratio. Pins over by either check get diodes under their wires and their
# nets are routed again, at most three rounds, as in the frozen top's clean-up stage.
set rounds 0
set antenna_pins [::all_antenna_pins $block $::env(REPORTS_DIR)/eco_antennas.log \
  $::env(REPORTS_DIR)/eco_antennas_net.log]
while {[dict size $antenna_pins] && $rounds < 3} {
  utl::info FLW 999 "Antenna round $rounds: [join [dict keys $antenna_pins] {, }] over the ratio."
  set nets [::place_antenna_diodes $block $antenna_pins]
  lappend routed {*}[lmap net $nets {$net getName}]
  ::route_again $nets $route_arguments
  set antenna_pins [::all_antenna_pins $block $::env(REPORTS_DIR)/eco_antennas.log \
    $::env(REPORTS_DIR)/eco_antennas_net.log]
  incr rounds
}

# LAST VIOLATIONS
# Violations that the router leaves are cleared by rounds on the nets near them. A net routed
# again can break the ratio, so both checks run once more.
set violation_rounds [::violation_rounds $block $::env(REPORTS_DIR)/eco_route_drc.rpt $route_arguments routed]
if {$violation_rounds} {
  set antenna_pins [::all_antenna_pins $block $::env(REPORTS_DIR)/eco_antennas.log \
    $::env(REPORTS_DIR)/eco_antennas_net.log]
}
set routed [lsort -unique $routed]
set antenna_over [dict size $antenna_pins]
if {$antenna_over} {
  utl::warn FLW 980 "Nets stay over the antenna ratio after $rounds rounds, see eco_antennas.log."
}
set violations [::report_violations $::env(REPORTS_DIR)/eco_route_drc.rpt]
if {$violations || $antenna_over} {
  write_db $::env(ECO_WORK)/unfinished.odb
  utl::error FLW 992 "The top is not routed clean: $violations violations, $antenna_over antenna nets\
    (database in unfinished.odb)."
}

# CHANGES
set change [::changes $before [::snapshot $block]]
set channel [open $::env(ECO_WORK)/changed_cells.txt w]
foreach kind {added removed resized moved rewired} {
  puts $summary "cells_$kind [llength [dict get $change $kind]]"
  foreach name [dict get $change $kind] {
    puts $channel "$kind $name"
  }
}
close $channel
puts $summary "nets_rerouted [llength $routed]"
puts $summary "antenna_rounds $rounds"
puts $summary "violation_rounds $violation_rounds"
puts $summary "antenna_check_failed $antenna_over"
puts $summary "route_violations $violations"

# FILL
# The top comes through DEF, which keeps no global connection rules, so global_connect alone would
# leave the new fillers and diodes off the supplies. The rules are read again from the grid script.
set rules 0
foreach line [split [exec cat $::env(PDN_TCL)] "\n"] {
  if {[string match "add_global_connection *" $line]} {
    eval $line
    incr rules
  }
}
if {$rules == 0} {
  utl::error FLW 994 "No add_global_connection in $::env(PDN_TCL)."
}
# The placer keeps the cells of its last run, and filler_placement fills the sites of cells added
# since (the diodes) as free. A run of the placer with every cell locked reads the cells again.
set status {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name old} $status {
  [$block findInst $name] setPlacementStatus $old
}
filler_placement $::env(FILL_CELLS)
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  utl::error FLW 995 "$unconnected supply pins are on no net after global_connect."
}
check_placement -verbose

# RESULTS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts $summary "changed 1"
puts $summary "minutes [expr {([clock seconds] - $start_time) / 60}]"
close $summary
puts [exec cat $::env(ECO_WORK)/eco_summary.txt]
