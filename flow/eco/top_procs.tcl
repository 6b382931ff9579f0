proc ::read_lines {path} {
  set channel [open $path r]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

# PARTITION LEF
# Size, pin shapes and antenna areas of the one macro in a LEF, in database units.
proc ::lef_macro {path units} {
  set size ""
  set shapes {}
  set antenna {}
  set pin ""
  set layer ""
  foreach line [::read_lines $path] {
    if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      set size [list [expr {round($width * $units)}] [expr {round($height * $units)}]]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      dict set shapes $pin {}
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      continue
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      dict lappend shapes $pin [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]]
    } elseif {$pin ne "" && [regexp {^\s*(ANTENNA\S+AREA)\s+([0-9.]+)} $line -> kind area]} {
      dict lappend antenna $pin [list $kind $area]
    }
  }
  return [list $size [dict map {pin boxes} $shapes {lsort $boxes}] $antenna]
}

# SNAPSHOT
# Master, place and nets of every cell but fill, to find what a repair changed.
proc ::snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}

# Cells added, removed, resized, moved or only rewired between two snapshots, and the nets that
# they touch. A resized cell can have moved as well.
proc ::changes {before after} {
  set added {}
  set removed {}
  set resized {}
  set moved {}
  set rewired {}
  set nets {}
  dict for {name state} $after {
    lassign $state master location orient cell_nets
    if {![dict exists $before $name]} {
      lappend added $name
    } else {
      lassign [dict get $before $name] old_master old_location old_orient old_nets
      set same 1
      if {$master ne $old_master} {
        lappend resized $name
        set same 0
      }
      if {$location ne $old_location || $orient ne $old_orient} {
        lappend moved $name
        set same 0
      }
      if {$same && $cell_nets ne $old_nets} {
        lappend rewired $name
        set same 0
      }
      if {$same} continue
      foreach net $old_nets {
        dict set nets $net 1
      }
    }
    foreach net $cell_nets {
      dict set nets $net 1
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend removed $name
      foreach net [lindex $state 3] {
        dict set nets $net 1
      }
    }
  }
  return [dict create added $added removed $removed resized $resized moved $moved rewired $rewired \
    nets [dict keys $nets]]
}

# PATHS TO REPAIR
# Database names of the cells on the worst path to an endpoint, and of every net that they or the
# path touch, since a resized cell or a swap of its pins changes them all. Macros stay out, since
# only the top's own cells can change, and so do registers and the clock network, so that the
# clock tree and its sinks stay as they are.
proc ::path_objects {delay pin_name cells_name nets_name} {
  upvar $cells_name cells
  upvar $nets_name nets
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    utl::warn FLW 971 "Endpoint $pin_name is not in the database."
    return
  }
  foreach path_end [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -endpoint_path_count 1] {
    foreach path_pin [[$path_end path] pins] {
      if {[sta::is_clock $path_pin]} continue
      set net [$path_pin net]
      if {$net ne "NULL" && $net ne ""} {
        dict set nets [[sta::sta_to_db_net $net] getName] 1
      }
      if {[$path_pin is_top_level_port]} continue
      set inst [$path_pin instance]
      if {[regexp {^(trg_sector|sky130_sram|sky130_fd_sc_hd__(s?e?df|dl[xr]|s?dlclkp))} [get_property $inst ref_name]]} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      dict set cells [$db_inst getName] 1
      foreach iterm [$db_inst getITerms] {
        set db_net [$iterm getNet]
        if {$db_net ne "NULL" && [$db_net getSigType] eq "SIGNAL"} {
          dict set nets [$db_net getName] 1
        }
      }
    }
  }
}

# Layer and box of every segment and via of a routed wire, in database units. A via gives its box
# on both of its metal layers.
proc ::wire_shapes {wire} {
  set shapes {}
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $iterator $wire
  while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
    while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend shapes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $iterator
  return $shapes
}

# A box of a master, as placed with an instance's orientation, in database units.
proc ::placed_box {inst rect} {
  set master [$inst getMaster]
  set place [$inst getBBox]
  lassign [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] x1 y1 x2 y2
  switch [$inst getOrient] {
    R0 {}
    MX {lassign [list [expr {[$master getHeight] - $y2}] [expr {[$master getHeight] - $y1}]] y1 y2}
    MY {lassign [list [expr {[$master getWidth] - $x2}] [expr {[$master getWidth] - $x1}]] x1 x2}
    R180 {
      lassign [list [expr {[$master getWidth] - $x2}] [expr {[$master getWidth] - $x1}]] x1 x2
      lassign [list [expr {[$master getHeight] - $y2}] [expr {[$master getHeight] - $y1}]] y1 y2
    }
    default {utl::error FLW 987 "[$inst getName] has orientation [$inst getOrient]."}
  }
  return [list [expr {[$place xMin] + $x1}] [expr {[$place yMin] + $y1}] \
    [expr {[$place xMin] + $x2}] [expr {[$place yMin] + $y2}]]
}

# ROUTING AGAIN
# The nets lose their wires and are routed again around the kept ones. The incremental global
# route closes around them, and a global route of the whole top gives them their guides (the top
# comes through DEF, so the incremental route alone gives none to nets whose wires were taken off by
# hand). Nets through the partitions with no diode site get their guides moved off the layer over.
proc ::route_again {nets route_arguments} {
  global_route -start_incremental -allow_congestion
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  global_route -allow_congestion
  ::move_guides_off
  detailed_route {*}$route_arguments
}

proc ::report_violations {report} {
  if {![file exists $report]} {
    utl::error FLW 996 "The router wrote no report $report."
  }
  return [regexp -all -line {^violation type:} [exec cat $report]]
}

# Rounds on the router's last violations, as in the frozen top's clean-up stage: every signal and
# clock net with a pin within a margin of a violation is routed again, and the margin grows from
# round to round. No cell moves. The names of the nets are added to the list named routed_name.
# Returns the number of rounds.
proc ::violation_rounds {block report route_arguments routed_name} {
  upvar $routed_name routed
  set units [$block getDbUnitsPerMicron]
  set violations [::report_violations $report]
  set rounds 0
  foreach margin {2 5 10} {
    if {$violations == 0} break
    set nets {}
    foreach net [::violation_nets $block $report] {
      dict set nets [$net getName] $net
    }
    set boxes [::violation_boxes $block $report]
    if {![llength $boxes]} {
      utl::error FLW 997 "The router report names $violations violations and no box."
    }
    set reach [expr {round($margin * $units)}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isFiller]} continue
      set box [$inst getBBox]
      foreach violation $boxes {
        lassign $violation x1 y1 x2 y2
        if {[$box xMax] >= $x1 - $reach && [$box xMin] <= $x2 + $reach
            && [$box yMax] >= $y1 - $reach && [$box yMin] <= $y2 + $reach} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
              dict set nets [$net getName] $net
            }
          }
          break
        }
      }
    }
    utl::info FLW 998 "Violation round $rounds: $violations violations, [dict size $nets] nets within\
      $margin um routed again."
    lappend routed {*}[dict keys $nets]
    ::route_again [dict values $nets] $route_arguments
    set violations [::report_violations $report]
    incr rounds
  }
  return $rounds
}
