foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP_OUT FLAT_SECTOR_OUT FLAT_KIT FLAT_REPORT FLAT_SUMMARY PDK_ROOT} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    puts "FLAT TIMING FAIL"
    exit 1
  }
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_out $::env(FLAT_TOP_OUT)
set sector_out $::env(FLAT_SECTOR_OUT)
set kit $::env(FLAT_KIT)
set report_file $::env(FLAT_REPORT)
set summary_file $::env(FLAT_SUMMARY)
set run "$mode $corner"
set failures {}
set rows {}
set paths {}
set latency_rows {}
set annotation {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $::run: $message"
}

proc ns {value} {
  if {$value in {"" -}} { return - }
  format %.3f $value
}

# Worst path of one class, kept for the table and reported in full.
proc worst {label side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  if {![llength $ends]} {
    lappend ::rows [list $check $label - "no constrained path" ""]
    return ""
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  lappend ::rows [list $check $label [ns $slack] [get_full_name $start] [get_full_name $finish]]
  sta::redirect_string_begin
  report_checks -path_delay $side -from $start -to $finish -format full_clock_expanded \
    -fields {cap slew fanout} -digits 3
  lappend ::paths "$check, $label" [sta::redirect_string_end]
  if {$slack < 0} { fail "$check slack [ns $slack] ns on $label" }
  return $slack
}

proc stats {values} {
  if {![llength $values]} { return {0 - - -} }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

if {[catch {

  # FILES
  set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  set sram_libs [lsort [glob -nocomplain $kit/*_TT_1p8V_25C.lib]]
  set sector_netlist $sector_out/layout/final.v
  set top_netlist $top_out/layout/final.v
  set top_spef $top_out/parasitics/$corner.spef
  set sector_spef $sector_out/parasitics/$corner.spef
  set sdc constraints/trg_top_$mode.sdc
  if {![llength $sram_libs]} { fail "no SRAM Liberty in $kit (make top-views)" }
  foreach file [list $cell_lib {*}$sram_libs $sector_netlist $top_netlist $top_spef $sector_spef $sdc] {
    if {![file readable $file]} { fail "missing $file" }
  }
  if {[llength $failures]} { error "timing not run, inputs missing" }

  # LIBERTY
  read_liberty $cell_lib
  set sram_cells {}
  foreach lib $sram_libs {
    read_liberty $lib
    set channel [open $lib]
    regexp {\n\s*cell\s*\(\s*"?([^")\s]+)} [read $channel] -> cell
    close $channel
    lappend sram_cells $cell
  }

  # NETLISTS
  # The partition is read as its routed netlist, so no trg_sector Liberty may be loaded.
  read_verilog $sector_netlist
  read_verilog $top_netlist
  link_design trg_top
  if {[llength [get_lib_cells -quiet */trg_sector]]} { error "a trg_sector Liberty cell is loaded" }
  set partitions [lmap cell [get_cells -quiet -filter "ref_name == trg_sector" *] { get_full_name $cell }]
  if {![llength $partitions]} { error "trg_top holds no trg_sector instance" }
  foreach partition $partitions {
    if {![get_property [get_cells $partition] is_hierarchical]} { error "$partition did not link to the partition netlist" }
  }
  set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
  set blind 0
  foreach cell $leaves {
    if {[get_property $cell liberty_cell] eq "" && [llength [get_pins -quiet -of_objects $cell]]} {
      if {[incr blind] <= 5} { puts "no Liberty view: [get_full_name $cell] ([get_property $cell ref_name])" }
    }
  }
  if {$blind} { error "$blind connected cells have no Liberty view" }

  # PARASITICS
  # The top SPEF goes first. A partition SPEF read before it loses the top's part of every net that
  # crosses a partition pin, and the partition pins then look annotated although the channel is not.
  sta::redirect_string_begin
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path $partition $sector_spef
  }
  set messages [sta::redirect_string_end]
  set unread [regexp -all -line {^Warning.*not found} $messages]
  if {$unread} {
    puts [join [lrange [split [string trim $messages] \n] 0 9] \n]
    fail "$unread SPEF names not found in the netlist"
  }

  # CONSTRAINTS
  # The SDC asks for the mean clock arrival, so the tree is declared built and the parasitics are
  # already in. Every load is set ahead of that first timing update.
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE) [expr {[string match ss_* $corner] ? "slow" : "fast"}]
  set ::clock_tree_built 1
  source $sdc
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  # ANNOTATION
  # Drivers without a load (clock tree dummy loads, spare cells) have no net to extract and are
  # left out of the count.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {[regexp -all {Found \d+} $text] != 2} { error "cannot read report_parasitic_annotation" }
  set unannotated {}
  set partial {}
  set idle 0
  set list ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
      set list [expr {$part eq "" ? "bare" : "partial"}]
      continue
    }
    if {![regexp {^ (\S.*)$} $line -> name]} continue
    if {$list eq "partial"} {
      lappend partial $name
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "cannot find unannotated driver $name" }
    set loaded 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} { set loaded 1 }
      }
      $edges finish
    }
    if {$loaded} { lappend unannotated $name } else { incr idle }
  }
  set annotation [list [llength $unannotated] [llength $partial] $idle]
  if {[llength $unannotated]} {
    fail "[llength $unannotated] nets unannotated, such as [lrange $unannotated 0 4]"
  }
  if {[llength $partial]} {
    fail "[llength $partial] nets partially annotated, such as the nets driven by [lrange $partial 0 4]"
  }

  # SLACK
  set top_registers {}
  set sector_registers {}
  foreach register [lmap cell [all_registers -cells] { get_full_name $cell }] {
    set owner [lindex [split $register /] 0]
    if {$owner in $partitions} { lappend sector_registers $register } else { lappend top_registers $register }
  }
  set sector_cells [get_cells $sector_registers]
  set sram_instances {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] in $sram_cells} { lappend sram_instances $cell }
  }
  set top_start [concat [all_inputs] [get_cells $top_registers] $sram_instances]
  set top_end [concat [all_outputs] [get_cells $top_registers] $sram_instances]
  set sector_outputs [get_pins -filter "direction == output" [lmap partition $partitions { string cat $partition /* }]]
  set sector_inputs [get_pins -filter "direction == input" [lmap partition $partitions { string cat $partition /* }]]
  set ring_outputs [get_pins -quiet [lmap partition $partitions { string cat $partition /ring*_out* }]]
  set polar_outputs [get_pins -quiet [lmap partition $partitions { string cat $partition /polar_out* }]]

  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    worst "all paths" $side
    set across [list \
      [worst "top to partition" $side -from $top_start -to $sector_cells] \
      [worst "partition to top" $side -from $sector_cells -to $top_end] \
      [worst "partition to partition" $side -from $sector_cells -through $sector_outputs -through $sector_inputs \
        -to $sector_cells]]
    set across [lsearch -all -inline -not -exact $across ""]
    if {[llength $across]} { set slack_across($check) [tcl::mathfunc::min {*}$across] }
    worst "ring buses" $side -through $ring_outputs -to $sector_cells
    worst "polar buses" $side -through $polar_outputs -to $sector_cells
  }

  # CLOCK INSERTION DELAY
  # The same per-register latency as the port budgets' mean arrival: midway between the early and
  # the late arrival of the active edge.
  set latencies [::clock_arrival::latencies]
  if {![dict exists $latencies trig_clk]} { error "trig_clk reaches no register" }
  set groups [dict create top {} sram {}]
  foreach partition $partitions { dict set groups $partition {} }
  dict for {pin corners} [dict get $latencies trig_clk] {
    set name [get_full_name $pin]
    set owner [lindex [split $name /] 0]
    set seconds [lindex [dict values $corners] 0]
    set value [sta::time_sta_ui $seconds]
    if {$owner in $partitions} {
      dict lappend groups $owner $value
      dict lappend groups partitions $value
    } elseif {[get_property [$pin instance] ref_name] in $sram_cells} {
      dict lappend groups sram $value
    } else {
      dict lappend groups top $value
    }
  }
  if {![llength [dict get $groups top]]} { error "trig_clk reaches no register of the top" }
  set means {}
  dict for {group values} $groups {
    lassign [stats $values] count mean low high
    lappend latency_rows [list $group $count [ns $mean] [ns $low] [ns $high]]
    if {$group in $partitions && $count} { lappend means $mean }
  }
  if {[llength $means] != [llength $partitions]} { error "trig_clk reaches the registers of only [llength $means] partitions" }
  set partition_skew [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  lassign [stats [dict get $groups top]] - top_mean
  lassign [stats [dict get $groups partitions]] - sector_mean
  set references [lsort [array names ::clock_arrival::chosen]]

} message]} {
  fail $message
}

# REPORT
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "Flat timing of trg_top, mode $mode, corner $corner"
puts $out ""
foreach {label file} [list "top netlist" $top_out/layout/final.v "partition netlist" $sector_out/layout/final.v \
  "top SPEF" $top_out/parasitics/$corner.spef "partition SPEF" $sector_out/parasitics/$corner.spef \
  "constraints" constraints/trg_top_$mode.sdc] {
  puts $out [format "%-18s %s" $label $file]
}
if {[info exists partitions]} { puts $out [format "%-18s %s" partitions $partitions] }
puts $out ""
if {[llength $annotation]} {
  lassign $annotation bare partial idle
  puts $out "Parasitics: $bare unannotated nets, $partial partially annotated, $idle drivers without load left out"
  puts $out ""
}
if {[llength $rows]} {
  puts $out [format "%-6s %-22s %9s  %s" check class "slack ns" "startpoint -> endpoint"]
  foreach row $rows {
    lassign $row check label slack start end
    puts $out [format "%-6s %-22s %9s  %s" $check $label $slack [expr {$end eq "" ? $start : "$start -> $end"}]]
  }
  puts $out ""
}
if {[llength $latency_rows]} {
  puts $out "trig_clk insertion delay at the registers (ns)"
  puts $out [format "%-12s %9s %8s %8s %8s" group registers mean min max]
  foreach row $latency_rows { puts $out [format "%-12s %9s %8s %8s %8s" {*}$row] }
  puts $out ""
}
if {[info exists references]} {
  puts $out [format "Skew between partition means %s ns, top mean minus partition mean %s ns" \
    [ns $partition_skew] [ns [expr {$top_mean - $sector_mean}]]]
  puts $out "Port delays count from the register nearest the mean of all registers, partitions included:"
  foreach reference $references { puts $out "  [string map {, " at "} $reference]" }
  puts $out ""
}
foreach message $failures { puts $out "FAIL $message" }
puts $out "FLAT TIMING $mode $corner $verdict"
puts $out ""
foreach {title text} $paths {
  puts $out "Worst $title"
  puts $out $text
}
close $out

# SUMMARY ROW
set figures {}
foreach name {setup hold} {
  set found -
  foreach row $rows {
    if {[lindex $row 0] eq $name && [lindex $row 1] eq "all paths"} { set found [lindex $row 2] }
  }
  lappend figures $found
}
foreach name {setup hold} {
  lappend figures [expr {[info exists slack_across($name)] ? [ns $slack_across($name)] : "-"}]
}
lappend figures [expr {[llength $annotation] ? [lindex $annotation 0] + [lindex $annotation 1] : "-"}]
lappend figures [expr {[info exists partition_skew] ? [ns $partition_skew] : "-"}]
set row "%-6s %-13s %8s %8s %13s %12s %12s %9s  %s"
set fresh [expr {![file exists $summary_file]}]
set summary [open $summary_file a]
if {$fresh} {
  puts $summary "Flat timing of trg_top: worst slack of all paths and of paths across a partition boundary,"
  puts $summary "nets not or only partly annotated, and trig_clk skew between partition means (ns)"
  puts $summary ""
  puts $summary [format $row mode corner setup hold "setup across" "hold across" unannotated skew result]
}
puts $summary [format $row $mode $corner {*}$figures $verdict]
close $summary

puts "FLAT TIMING $mode $corner $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
