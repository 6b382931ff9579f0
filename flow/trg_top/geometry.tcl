proc snap_up {value pitch {offset 0.0}} {
  return [expr {ceil(($value - $offset) / $pitch - 1e-6) * $pitch + $offset}]
}

proc snap_down {value pitch {offset 0.0}} {
  return [expr {floor(($value - $offset) / $pitch + 1e-6) * $pitch + $offset}]
}

# MACROS BY QUERY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::fp(sectors) {}
set ::fp(map_rams) {}
set ::fp(history_rams) {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
  switch -glob -- [$master getName] {
    trg_sector {
      lappend ::fp(sectors) [$inst getName]
      set sector_size $size
    }
    sky130_sram_1kbyte_1rw1r_8x1024_8 {
      lappend ::fp(map_rams) [$inst getName]
      set map_size $size
    }
    sky130_sram_2kbyte_1rw1r_32x512_8 {
      lappend ::fp(history_rams) [$inst getName]
      set history_size $size
    }
    default {
      error "unexpected macro [$inst getName] ([$master getName])"
    }
  }
}
set ::fp(sectors) [lsort -dictionary $::fp(sectors)]
set ::fp(map_rams) [lsort -dictionary $::fp(map_rams)]
set ::fp(history_rams) [lsort -dictionary $::fp(history_rams)]
if {[llength $::fp(sectors)] != 4 || [llength $::fp(map_rams)] != 4 || [llength $::fp(history_rams)] != 2} {
  error "expected 4 partitions, 4 map SRAMs and 2 history SRAMs, found\
    [llength $::fp(sectors)], [llength $::fp(map_rams)] and [llength $::fp(history_rams)]"
}
lassign $sector_size sector_width sector_height
lassign $map_size map_width map_height
lassign $history_size history_width history_height

# Before the floorplan exists the site comes from the library, afterwards from the rows.
set rows [$block getRows]
if {[llength $rows]} {
  set site [[lindex $rows 0] getSite]
} else {
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
      set site $found
    }
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# SETTINGS
set channel $::env(TOP_CHANNEL)
set core_margin $::env(TOP_CORE_MARGIN)
set south_strip $::env(TOP_SOUTH_STRIP)
set north_strip $::env(TOP_NORTH_STRIP)
set side_strip $::env(TOP_SIDE_STRIP)
set map_spacing $::env(TOP_MAP_SPACING)
set sram_margin $::env(TOP_SRAM_MARGIN)
set band_channel $::env(TOP_BAND_CHANNEL)
set ::fp(halo) $::env(TOP_MACRO_HALO)
lassign $::env(TOP_SRAM_TOP_GRID) sram_grid sram_grid_offset

# WIDTH
# The wider of the map SRAM row and the partition array with its side strips sets the core.
set map_row_width [expr {4 * $map_width + 3 * $map_spacing}]
set array_width [expr {2 * $sector_width + $channel}]
set core_width [expr {max($map_row_width + 2 * $sram_margin, $array_width + 2 * $side_strip)}]
set core_width [snap_up $core_width $site_width]
set core_x0 [snap_up $core_margin $site_width]
set core_x1 [expr {$core_x0 + $core_width}]

# HEIGHT, SOUTH TO NORTH
# The core starts on whole sites and rows counted from the die origin, so that partitions placed on
# rows also have their pins on the top's tracks. SRAM top edges sit 0.8 um above a multiple of
# 6.9 um, the offset that routed clean at their pins.
set core_y0 [snap_up $core_margin $row_height]
set map_top [snap_up [expr {$core_y0 + $south_strip + $map_height}] $sram_grid $sram_grid_offset]
set map_y [expr {$map_top - $map_height}]
set history_top [snap_up [expr {$map_top + $band_channel + $history_height}] $sram_grid $sram_grid_offset]
set history_y [expr {$history_top - $history_height}]
set array_y0 [expr {$core_y0 + [snap_up [expr {$history_top + $band_channel - $core_y0}] $row_height]}]
set array_y1 [expr {$array_y0 + 2 * $sector_height + $channel}]
set core_height [snap_up [expr {$array_y1 + $north_strip - $core_y0}] $row_height]
set core_y1 [expr {$core_y0 + $core_height}]

set ::fp(core) [list $core_x0 $core_y0 $core_x1 $core_y1]
set ::fp(die) [list 0.0 0.0 [expr {$core_x1 + $core_x0}] [expr {$core_y1 + $core_y0}]]
lassign $::fp(die) die_x0 die_y0 die_x1 die_y1
set ::fp(band_b) [list $core_x0 $map_top $core_x1 $array_y0]

# PARTITION ARRAY
# The second column and row are rounded down, so that a channel never grows past its width.
set array_x0 [expr {$core_x0 + [snap_down [expr {($core_width - $array_width) / 2}] $site_width]}]
set column_x [list $array_x0 [snap_down [expr {$array_x0 + $sector_width + $channel}] $site_width]]
set row_y [list $array_y0 [expr {$array_y0 + [snap_down [expr {$sector_height + $channel}] $row_height]}]]
set array_x1 [expr {[lindex $column_x 1] + $sector_width}]
set array_y1 [expr {[lindex $row_y 1] + $sector_height}]
set ::fp(array) [list $array_x0 $array_y0 $array_x1 $array_y1]
set ::fp(north_strip) [list $array_x0 $array_y1 $array_x1 $core_y1]
foreach name $::fp(sectors) column {0 1 1 0} row {0 0 1 1} orient {R0 MY R180 MX} {
  set ::fp(place,$name) [list [lindex $column_x $column] [lindex $row_y $row] $orient]
}
set ::fp(channels) [list \
  [list [expr {[lindex $column_x 0] + $sector_width}] $array_y0 [lindex $column_x 1] $array_y1] \
  [list $array_x0 [expr {[lindex $row_y 0] + $sector_height}] $array_x1 [lindex $row_y 1]]]

# MAP SRAM ROW
# Link 0 sits at the west, so that each link's pins and registers lie right below its SRAM.
set map_x0 [expr {$core_x0 + [snap_down [expr {($core_width - $map_row_width) / 2}] $site_width]}]
set ::fp(map_gaps) {}
set link 0
foreach name $::fp(map_rams) {
  set x [expr {$map_x0 + [snap_up [expr {$link * ($map_width + $map_spacing)}] $site_width]}]
  set ::fp(place,$name) [list $x $map_y R0]
  if {$link > 0} {
    lappend ::fp(map_gaps) [list $previous_x1 $map_y $x $map_top]
  }
  set previous_x1 [expr {$x + $map_width}]
  incr link
}

# KEEP-OUT
set keepout_size $::env(TOP_KEEPOUT_SIZE)
set keepout_x [expr {$die_x1 - $::env(TOP_KEEPOUT_FROM_EAST) * ($die_x1 - $die_x0)}]
set keepout_y [expr {$die_y0 + $::env(TOP_KEEPOUT_FROM_SOUTH) * ($die_y1 - $die_y0)}]
# The box is widened to the 5 nm manufacturing grid, because the power straps are cut at its edges
# and an edge off the grid fails the kit's off-grid rule.
set ::fp(keepout) [list \
  [expr {floor(($keepout_x - $keepout_size / 2) / 0.005) * 0.005}] \
  [expr {floor(($keepout_y - $keepout_size / 2) / 0.005) * 0.005}] \
  [expr {ceil(($keepout_x + $keepout_size / 2) / 0.005) * 0.005}] \
  [expr {ceil(($keepout_y + $keepout_size / 2) / 0.005) * 0.005}]]
lassign $::fp(keepout) keepout_x0 keepout_y0 keepout_x1 keepout_y1
set keepout_gap $::env(TOP_KEEPOUT_GAP)
set ::fp(keepout_cells) [list [expr {$keepout_x0 - $keepout_gap}] [expr {$keepout_y0 - $keepout_gap}] \
  [expr {$keepout_x1 + $keepout_gap}] [expr {$keepout_y1 + $keepout_gap}]]

# HISTORY SRAMS
# The west SRAM lines up with the inner edge of the west side strip, so that the strip runs on down
# through band B. It carries the AHB logic and the buses to the north-west partition there. The SRAM
# is mirrored so that its write port faces the logic in the middle and its read port the AHB logic.
set west_x $array_x0
set east_x [snap_down [expr {$core_x1 - $sram_margin - $history_width}] $site_width $core_x0]
set ::fp(place,[lindex $::fp(history_rams) 0]) [list $west_x $history_y MY]
set ::fp(place,[lindex $::fp(history_rams) 1]) [list $east_x $history_y R0]
set west_clearance [expr {$keepout_x0 - ($west_x + $history_width)}]
set east_clearance [expr {$east_x - $keepout_x1}]

# REPEATER STATIONS
# Every top net to or from a partition runs through the side strip on its own side and through the
# channel above the history SRAMs, with a repeater at each station. Stations lie at most about 400
# um apart: the middle of band B, the foot of the strip, level with the lower halves of the
# southern partitions' interface, and level with the horizontal channel, where the interfaces of
# both partitions on a side meet. The west strip goes on to the north strip for the trigger word.
set station_channel_y [expr {($history_top + $array_y0) / 2}]
set station_low_y [expr {$array_y0 + 0.5 * $sector_height}]
set station_channel_level_y [expr {[lindex $row_y 1] - $channel / 2}]
set station_high_y [expr {$station_channel_level_y + 0.55 * $sector_height}]
set station_top_y [expr {$array_y1 + $north_strip / 2}]
set west_strip_x [expr {$array_x0 - 80.0}]
set east_strip_x [expr {$array_x1 + 80.0}]
set ::fp(stations,west) [list \
  [list band_inner [expr {$west_x + 0.9 * $history_width}] $station_channel_y] \
  [list band_outer [expr {$west_x + 0.4 * $history_width}] $station_channel_y] \
  [list foot $west_strip_x $station_channel_y] \
  [list low $west_strip_x $station_low_y] \
  [list channel $west_strip_x $station_channel_level_y] \
  [list high $west_strip_x $station_high_y] \
  [list top [expr {$array_x0 + 40.0}] $station_top_y]]
set ::fp(stations,east) [list \
  [list band_inner [expr {$east_x + 0.3 * $history_width}] $station_channel_y] \
  [list foot $east_strip_x $station_channel_y] \
  [list low $east_strip_x $station_low_y] \
  [list channel $east_strip_x $station_channel_level_y]]
set ::fp(word_box) [list $core_x0 $array_y1 [expr {$array_x0 + 200.0}] $core_y1]

# SANITY
if {$keepout_y0 < $map_top || $keepout_y1 > $array_y0} {
  error "keep-out y $keepout_y0 to $keepout_y1 leaves band B ($map_top to $array_y0)"
}
if {min($west_clearance, $east_clearance) < 2 * $::fp(halo)} {
  error "keep-out x $keepout_x0 to $keepout_x1 meets a history SRAM"
}

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" \
  $die_x1 $die_y1 $core_width $core_height]
puts [format "floorplan: south strip %.2f, map row %.2f to %.2f, band B %.2f to %.2f, array %.2f to %.2f, north strip %.2f" \
  [expr {$map_y - $core_y0}] $map_y $map_top $map_top $array_y0 $array_y0 $array_y1 [expr {$core_y1 - $array_y1}]]
puts [format "floorplan: side strips %.2f and %.2f, keep-out %.2f %.2f %.2f %.2f, clearance to history SRAMs %.2f and %.2f" \
  [expr {$array_x0 - $core_x0}] [expr {$core_x1 - $array_x1}] {*}$::fp(keepout) $west_clearance $east_clearance]
