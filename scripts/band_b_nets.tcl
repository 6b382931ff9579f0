# Nets that cross band B beside each history SRAM, counted on a placed top database against the
# horizontal tracks there. Run: openroad -exit scripts/band_b_nets.tcl with BAND_ODB set.
read_db $::env(BAND_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# BAND B FROM THE MACROS
set map_top 0
set array_y0 1e12
set history {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    sky130_sram_1kbyte_1rw1r_8x1024_8 {
      set map_top [expr {max($map_top, [$box yMax])}]
    }
    trg_sector {
      set array_y0 [expr {min($array_y0, [$box yMin])}]
    }
    sky130_sram_2kbyte_1rw1r_32x512_8 {
      lappend history [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {[llength $history] != 2 || $map_top == 0 || $array_y0 == 1e12} {
  error "band B not found: [llength $history] history SRAMs"
}
set history [lsort -integer -index 0 $history]
lassign [lindex $history 0] west_x0 west_y0 west_x1 west_y1
lassign [lindex $history 1] east_x0 east_y0 east_x1 east_y1

# CUTS
# Vertical lines through band B at the inner edge of each SRAM: every net between the middle of
# the band and a side strip crosses one of them.
set cuts [list west $west_x1 east $east_x0]

# TRACKS
# Horizontal tracks between the map SRAM row and the array on met1, met3 and met5, less those over
# the SRAM at the cut, which blocks met1 to met4.
proc tracks {layer y0 y1} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set count 0
  foreach y [$grid getGridY] {
    if {$y >= $y0 && $y < $y1} {
      incr count
    }
  }
  return $count
}

# CLASSES
proc net_class {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set name [[$iterm getInst] getName]
    if {[$master getName] eq "trg_sector" || [string match strip_* $name]} {
      return partition
    }
  }
  foreach iterm [$net getITerms] {
    if {[string match sky130_sram_2kbyte* [[[$iterm getInst] getMaster] getName]]} {
      return history
    }
  }
  return logic
}

foreach {side cut} $cuts {
  set counts [dict create partition 0 history 0 logic 0 clock 0]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set west 0
    set east 0
    set inside 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {$x < $cut} { set west 1 } else { set east 1 }
      if {$y >= $map_top && $y <= $array_y0} { set inside 1 }
    }
    if {!($west && $east && $inside)} {
      continue
    }
    set class [expr {[$net getSigType] eq "CLOCK" ? "clock" : [net_class $net]}]
    dict incr counts $class
  }
  set total [::tcl::mathop::+ 0 {*}[dict values $counts]]
  if {$side eq "west"} {
    set sram_y0 $west_y0
    set sram_y1 $west_y1
  } else {
    set sram_y0 $east_y0
    set sram_y1 $east_y1
  }
  set below 0
  set above 0
  foreach layer {met1 met3} {
    incr below [tracks $layer $map_top $sram_y0]
    incr above [tracks $layer $sram_y1 $array_y0]
  }
  set over [tracks met5 $map_top $array_y0]
  puts [format "band_b %s cut x %.2f um: nets %d (partition %d, history SRAM %d, logic %d, clock %d)" \
    $side [expr {$cut / double($dbu)}] $total [dict get $counts partition] [dict get $counts history] \
    [dict get $counts logic] [dict get $counts clock]]
  puts [format "band_b %s tracks: met1 and met3 below the SRAM %d, above %d, met5 across the band %d" \
    $side $below $above $over]
}
