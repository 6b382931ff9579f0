source /opt/signoff/sdc.tcl

# SETTINGS
# Arrivals are balanced at the slow corner. Each delay cell is listed with its slow-corner delay
# under a light load. They scale from slow to fast by about 2.4, as the partitions' own trees do,
# so the balance holds at the fast corner too.
set ::balance_corner slow
set ::balance_tolerance 0.08
set ::parasitics_mode placement
set ::delay_cells {
  {0.88 sky130_fd_sc_hd__clkdlybuf4s50_1}
  {0.55 sky130_fd_sc_hd__clkdlybuf4s25_1}
  {0.41 sky130_fd_sc_hd__clkdlybuf4s15_1}
  {0.25 sky130_fd_sc_hd__clkbuf_1}
}
set ::added_count 0

# TIMING
proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc update_parasitics {} {
  estimate_parasitics -$::parasitics_mode
}

# Rising arrival at the balance corner in ns, midway between early and late.
proc arrival_at {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict size $times]} {
    error "[get_full_name $pin]: no clock arrives"
  }
  set corners [lindex [dict values $times] 0]
  return [expr {[dict get $corners $::balance_corner] * 1e9}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The mean over every register that the clock reaches now, as sign-off takes it.
proc clock_mean {clock} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  return [mean [lmap pin [dict keys [dict get $all $clock]] {arrival_at $pin}]]
}

proc group_mean {pins} {
  return [mean [lmap pin $pins {arrival_at $pin}]]
}

proc is_clock_buffer {inst} {
  return [regexp {__(clk)?(buf|dlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Register clock pins below a net, through the tree's buffers.
proc registers_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [sta_pin $iterm]
      }
    }
  }
  return $found
}

# NEW CELLS
# Cells are named after their job: delay or leaf. A cell's output net takes its name with a prefix,
# because a SPEF reader takes the node NAME:N of a net for a pin of an instance called NAME.
proc add_clock_cell {role master x y input output_pins} {
  set block [ord::get_db_block]
  set name clock_${role}_[incr ::added_count]
  while {[$block findInst $name] ne "NULL"} {
    set name clock_${role}_[incr ::added_count]
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach iterm $output_pins {
    $iterm disconnect
    $iterm connect $net
  }
  return $inst
}

# Puts delay cells ahead of one or more pins on a net, one at a time, until measure is within the
# tolerance of the target. No cell may overshoot it by more than the tolerance.
proc pad {iterms target measure} {
  set gap [expr {$target - [{*}$measure]}]
  set cells 0
  while {$gap > $::balance_tolerance && [incr cells] <= 8} {
    set cell ""
    foreach choice $::delay_cells {
      lassign $choice step name
      if {$step <= $gap + $::balance_tolerance} {
        set cell $name
        break
      }
    }
    if {$cell eq ""} {
      break
    }
    set iterm [lindex $iterms 0]
    lassign [$iterm getAvgXY] found x y
    set delay [add_clock_cell delay $cell $x $y [$iterm getNet] $iterms]
    update_parasitics
    set last $gap
    set gap [expr {$target - [{*}$measure]}]
    if {$last - $gap < 0.02} {
      error "[$delay getName] in front of [[$iterm getInst] getName] did not move its registers"
    }
  }
  return [expr {-$gap}]
}

# PARTITIONS
# A partition's registers see its clock pin plus its own tree, which its slow view gives as the
# rising clock tree path, early and late.
proc read_partition_tree {} {
  set library_path [lsearch -inline $::env(SLOW_LIB_FILES) *trg_sector_slow.lib]
  set channel [open $library_path r]
  set library_text [read $channel]
  close $channel
  set inside {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $library_text -> value]} {
      error "$library_path: no $kind clock tree path"
    }
    lappend inside $value
  }
  set ::sector_inside [mean $inside]
  set ::sector_clock_pins [lmap inst [get_cells -filter "ref_name == trg_sector" *] {get_pins [get_full_name $inst]/trig_clk}]
}

proc sector_mean {} {
  return [expr {[mean [lmap pin $::sector_clock_pins {arrival_at $pin}]] + $::sector_inside}]
}

# SINKS BY PLACE
# Greedy groups: a pin joins the first group whose first pin lies within the diameter.
proc split_by_place {iterms diameter} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set groups {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y members
      if {abs($x - $group_x) + abs($y - $group_y) <= $diameter * $dbu} {
        lappend members $iterm
        lset groups $index [list $group_x $group_y $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  return [lmap group $groups {lindex $group 2}]
}

# FREE SPOT
# The nearest point, in database units, on a row and clear of the hard blockages (channels and
# keep-out) and the trigger word's box, a few sites in from either end of the row. Rows are cut
# round the macros and stop short of the gaps between the map SRAMs.
proc free_spot {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inset [expr {round(5.0 * $dbu)}]
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [expr {[$box xMin] - $inset}] [$box yMin] [expr {[$box xMax] + $inset}] [$box yMax]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [expr {[$box xMin] - $inset}] [$box yMin] [expr {[$box xMax] + $inset}] [$box yMax]]
    }
  }

  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_x0 [expr {[$row_box xMin] + $inset}]
    set row_x1 [expr {[$row_box xMax] - $inset}]
    set row_y [$row_box yMin]
    if {$row_x1 <= $row_x0} {
      continue
    }
    set candidates [list [expr {min(max($x, $row_x0), $row_x1)}]]
    foreach box $boxes {
      lassign $box box_x0 box_y0 box_x1 box_y1
      if {$row_y >= $box_y0 && $row_y < $box_y1} {
        lappend candidates $box_x0 $box_x1
      }
    }
    foreach candidate $candidates {
      if {$candidate < $row_x0 || $candidate > $row_x1} {
        continue
      }
      set blocked 0
      foreach box $boxes {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$row_y >= $box_y0 && $row_y < $box_y1 && $candidate > $box_x0 && $candidate < $box_x1} {
          set blocked 1
          break
        }
      }
      set distance [expr {abs($candidate - $x) + abs($row_y - $y)}]
      if {!$blocked && ($best eq "" || $distance < [lindex $best 2])} {
        set best [list $candidate $row_y $distance]
      }
    }
  }
  if {$best eq ""} {
    error "no free spot near [expr {$x / $dbu}] [expr {$y / $dbu}]"
  }
  return [lrange $best 0 1]
}

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# The clock that reaches a pin, or "".
proc clock_of {pin} {
  sta::worst_slack_cmd max
  return [lindex [dict keys [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]] 0]
}

# PARTITIONS AGAINST THE TOP
# Whichever side is early gets delay cells at its root: the trunk's first buffer, or every other
# load of the net of the root buffer at the clock pin, which are the tree builder's roots or the delay cells ahead of them.
proc balance_partitions {} {
  set block [ord::get_db_block]
  set trunk_input [[$block findInst sector_clock_root] findITerm A]
  set tree_inputs {}
  set root_inst [[lindex [[[$block findBTerm trig_clk] getNet] getITerms] 0] getInst]
  foreach iterm [[[$root_inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $trunk_input} {
      lappend tree_inputs $iterm
    }
  }
  set top_mean [clock_mean trig_clk]
  set sector_now [sector_mean]
  puts [format "clock: top registers %.3f ns, partition registers %.3f ns" $top_mean $sector_now]
  if {$sector_now < $top_mean} {
    set off [pad [list $trunk_input] $top_mean sector_mean]
  } else {
    set off [expr {-[pad $tree_inputs $sector_now {clock_mean trig_clk}]}]
  }
  puts [format "clock: partition registers %+.3f ns from the top's mean" $off]
}

# EARLY LEAVES
# Every leaf of the clock whose registers run early by more than TOP_LEAF_EARLY takes delay cells
# ahead of its buffer. Late leaves stay as they are.
proc pad_early_leaves {clock} {
  set block [ord::get_db_block]
  set target [clock_mean $clock]
  set leaf_nets {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend leaf_nets [[$iterm getNet] getName] $pin
  }
  set padded 0
  dict for {net_name pins} $leaf_nets {
    set driver [net_driver [$block findNet $net_name]]
    if {$driver eq "" || ![is_clock_buffer $driver] || [clock_of [lindex $pins 0]] ne $clock} {
      continue
    }
    if {[group_mean $pins] < $target - $::env(TOP_LEAF_EARLY)} {
      pad [list [$driver findITerm A]] $target [list group_mean $pins]
      incr padded
    }
  }
  puts [format "clock: %d early leaves of %s padded" $padded $clock]
}

# Wire spans of the added clock cells after legalization, longest first.
proc report_clock_wires {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spans {}
  foreach inst [$block getInsts] {
    if {![string match clock_* [$inst getName]] && ![string match sector_clock_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    lappend spans [list $span [$inst getName] [[$inst getMaster] getName]]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $spans] 0 7] {
    lassign $entry span name master
    puts [format "clock: %-28s %-36s drives %7.1f um" $name $master $span]
  }

  # A delay cell has a weak output, and one left far from its load by legalization put 1.9 ns of slew
  # on the tree's root, so such a placement stops the flow here.
  foreach entry $spans {
    lassign $entry span name master
    if {[string match clock_delay_* $name] && $span > 100.0} {
      error [format "%s (%s) drives %.1f um after legalization" $name $master $span]
    }
  }
}
