source $::env(TOP_FLOW_DIR)/geometry.tcl

# Splits every row that crosses the box, keeping the whole sites on either side.
proc cut_rows_at {box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds xMax] <= $x0 || [$bounds xMin] >= $x1 || [$bounds yMax] <= $y0 || [$bounds yMin] >= $y1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    set row_x0 [$bounds xMin]
    set row_x1 [$bounds xMax]
    set row_y [lindex [$row getOrigin] 1]
    set west_sites [expr {max(0, ($x0 - $row_x0) / $site_width)}]
    set east_x [expr {$row_x0 + int(ceil(($x1 - $row_x0) / double($site_width))) * $site_width}]
    set east_sites [expr {max(0, ($row_x1 - $east_x) / $site_width)}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient $direction $west_sites $spacing
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient $direction $east_sites $spacing
    }
  }
}

# ROWS
# Neither the keep-out with its gap nor a channel between partitions may hold a cell, tap cells
# included. The gaps between the map SRAMs hold none either. The placer would fill them with logic
# and crowd the SRAM side pins, and in one gap the rows lie between two met4 straps of VDD, so a
# repair buffer put there had no supply (PSM-0069 in run top-route-6).
cut_rows_at $::fp(keepout_cells)
foreach box [concat $::fp(channels) $::fp(map_gaps)] {
  cut_rows_at $box
}

# TAPS
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::fp(halo) \
  -halo_width_y $::fp(halo)
