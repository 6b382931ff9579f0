source $::env(TOP_FLOW_DIR)/geometry.tcl

# Hooks are sourced inside a procedure, so what the procedures below share is global.
set ::block $block
set ::dbu $dbu
set ::repeater [[ord::get_db] findMaster $::env(TOP_REPEATER)]
set ::repeater_width [$::repeater getWidth]
set ::site [expr {round($site_width * $dbu)}]

# SIDES
# The west pair of partitions and the east pair each face a side strip with their interface.
set die_middle [expr {([lindex $::fp(die) 0] + [lindex $::fp(die) 2]) / 2.0 * $dbu}]
foreach name $::fp(sectors) {
  set box [[$block findInst $name] getBBox]
  set side_of($name) [expr {([$box xMin] + [$box xMax]) / 2.0 < $die_middle ? "west" : "east"}]
}

# Station that a pin in a strip hangs on: the nearest in height among those that serve partitions.
proc attach_station {side y} {
  set best ""
  set index 0
  foreach station $::fp(stations,$side) {
    lassign $station name station_x station_y
    if {$name in {low channel}} {
      set distance [expr {abs($station_y * $::dbu - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  return $best
}

# FREE SITES
# Rows and the fixed objects on them: macros, taps and hard blockages. Repeaters take sites next to
# their station, nearest rows first, and are fixed there, so that the placer builds the logic round
# them.
set ::rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set ::taken {}
proc take {x0 y0 x1 y1} {
  foreach entry $::rows {
    lassign $entry row_y
    if {$row_y >= $y0 && $row_y < $y1} {
      dict lappend ::taken $row_y [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    set halo [expr {[[$inst getMaster] isBlock] ? round($::fp(halo) * $dbu) : 0}]
    take [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
      [expr {[$box yMax] + $halo}]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc is_free {row_y row_x0 row_x1 x} {
  set x1 [expr {$x + $::repeater_width}]
  if {$x < $row_x0 || $x1 > $row_x1} {
    return 0
  }
  if {[dict exists $::taken $row_y]} {
    foreach interval [dict get $::taken $row_y] {
      lassign $interval taken_x0 taken_x1
      if {$x < $taken_x1 && $x1 > $taken_x0} {
        return 0
      }
    }
  }
  return 1
}

# Fixed location of a new repeater near x, y (database units). A row takes at most 25 of them,
# three sites apart, which leaves room for the wires that pass through a station.
proc free_location {x y} {
  set candidates [lsort -real -index 0 [lmap entry $::rows {
    list [expr {abs([lindex $entry 0] - $y)}] {*}$entry
  }]]
  set step [expr {$::repeater_width + 3 * $::site}]
  foreach candidate [lrange $candidates 0 199] {
    lassign $candidate distance row_y row_x0 row_x1 orient
    set start [expr {$row_x0 + round(($x - $row_x0) / double($::site)) * $::site}]
    for {set k 0} {$k < 13} {incr k} {
      foreach sign {1 -1} {
        set at [expr {$start + $sign * $k * $step}]
        if {[is_free $row_y $row_x0 $row_x1 $at]} {
          dict lappend ::taken $row_y [list [expr {$at - $::site}] [expr {$at + $::repeater_width + $::site}]]
          return [list $at $row_y $orient]
        }
      }
    }
  }
  error "no free site near [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
}

set ::repeater_count 0
proc add_repeater {side station_index input} {
  lassign [lindex $::fp(stations,$side) $station_index] station x y
  set name strip_${side}_${station}_[incr ::repeater_count]
  set inst [odb::dbInst_create $::block $::repeater $name]
  lassign [free_location [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]] at_x at_y orient
  $inst setOrient $orient
  $inst setLocation $at_x $at_y
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_out]
  [$inst findITerm X] connect $output
  return $inst
}

# NETS BY QUERY
# Every net between the top and a partition, but the clock, the strap ties and the ring and polar
# exchange between partitions, and the trigger word's way to its output registers in the north
# strip: their data and scan inputs hang on the west strip's top station.
set word_registers {}
set word_inputs {}
foreach inst [$block getInsts] {
  if {[string match u_decide.trig_word* [$inst getName]] && [string match *__*df* [[$inst getMaster] getName]]} {
    lappend word_registers $inst
    foreach pin {D SCD} {
      lappend word_inputs [$inst findITerm $pin]
    }
  }
}
if {[llength $word_registers] != 32} {
  error "found [llength $word_registers] trig_word registers"
}

set routes {}
set word_exits {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set exchange 0
  set tied 0
  set partitions {}
  set sides {}
  set other 0
  set word_source 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match *conb* [$master getName]]} {
      set tied 1
    }
    if {$inst in $word_registers} {
      dict set sides west 1
      if {[$iterm isOutputSignal]} {
        set word_source 1
      }
      continue
    }
    if {[$master getName] ne "trg_sector"} {
      incr other
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[string match ring* $pin] || [string match polar* $pin] || $pin eq "trig_clk"} {
      set exchange 1
    }
    dict set partitions [$inst getName] 1
    dict set sides $side_of([$inst getName]) 1
  }
  if {$exchange || $tied || [dict size $sides] == 0} {
    continue
  }
  # An output register's own net leaves the north strip only where it carries on down the chain.
  if {$word_source} {
    if {$other} {
      lappend word_exits $net
    }
    continue
  }
  # Chains joined between partitions on one side stay wires in their strip.
  if {[dict size $sides] == 1 && $other == 0 && [$net getBTermCount] == 0} {
    continue
  }
  lappend routes $net
}

# SCAN EXIT OF THE NORTH STRIP
# The loads of an output register outside the north strip move to a chain that runs from the top
# station down to the middle of band B.
set top_station [expr {[llength $::fp(stations,west)] - 1}]
foreach net $word_exits {
  set remote {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $word_registers} {
      lappend remote $iterm
    }
  }
  set previous $net
  for {set index $top_station} {$index >= 0} {incr index -1} {
    set inst [add_repeater west $index $previous]
    set previous [[$inst findITerm X] getNet]
  }
  foreach iterm $remote {
    $iterm disconnect
    $iterm connect $previous
  }
}

# CHAINS
# Each side of a net gets one repeater per station from the middle of band B out to the farthest
# pin that it serves. Pins hang on the nearest station. Where the partition drives the net, the
# chain runs the other way and ends on the original net, which keeps its loads in band B.
set chain_count 0
foreach net $routes {
  set hangs [dict create west {} east {}]
  set source ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "trg_sector"} {
      set side $side_of([$inst getName])
      lassign [$iterm getAvgXY] found x y
      set station [attach_station $side $y]
    } elseif {$iterm in $word_inputs} {
      set side west
      set station $top_station
    } else {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set source [list $side $station $iterm]
    } else {
      dict lappend hangs $side [list $station $iterm]
    }
  }

  # Partition-driven side: from the driving pin down to the middle of band B.
  if {$source ne ""} {
    lassign $source side far source_iterm
    set far_net [odb::dbNet_create $block strip_${side}_source_[incr chain_count]]
    $source_iterm disconnect
    $source_iterm connect $far_net
    set passing($far) $far_net
    set previous $far_net
    for {set index $far} {$index >= 0} {incr index -1} {
      set inst [add_repeater $side $index $previous]
      set previous [[$inst findITerm X] getNet]
      if {$index > 0} {
        set passing([expr {$index - 1}]) $previous
      }
    }
    # The last repeater drives the original net.
    [$inst findITerm X] disconnect
    odb::dbNet_destroy $previous
    [$inst findITerm X] connect $net
    foreach hang [dict get $hangs $side] {
      lassign $hang station iterm
      $iterm disconnect
      $iterm connect $passing([expr {min($station, $far)}])
    }
    dict set hangs $side {}
    array unset passing
  }

  # Loaded sides: from the middle of band B out to the farthest pin.
  foreach side {west east} {
    set hang_list [dict get $hangs $side]
    if {![llength $hang_list]} {
      continue
    }
    set far [tcl::mathfunc::max {*}[lmap hang $hang_list {lindex $hang 0}]]
    set previous $net
    for {set index 0} {$index <= $far} {incr index} {
      set inst [add_repeater $side $index $previous]
      set previous [[$inst findITerm X] getNet]
      set station_net($index) $previous
    }
    foreach hang $hang_list {
      lassign $hang station iterm
      $iterm disconnect
      $iterm connect $station_net($station)
    }
    array unset station_net
  }
}
puts "strip repeaters: [llength $routes] nets and [llength $word_exits] scan exits, $::repeater_count repeaters"
