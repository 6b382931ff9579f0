source $::env(TOP_FLOW_DIR)/geometry.tcl

proc span {low high} {
  return [format "%.2f-%.2f" $low $high]
}

proc ports {pattern} {
  set names [lmap port [get_ports $pattern] {get_full_name $port}]
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return $names
}

# HIT LINKS, SOUTH
# Each link enters right below its own map SRAM.
set link 0
foreach name $::fp(map_rams) {
  lassign $::fp(place,$name) x
  set names {}
  foreach slot {0 1} {
    set lane [expr {2 * $link + $slot}]
    lappend names hit_valid\[$lane\]
    for {set bit 0} {$bit < 10} {incr bit} {
      lappend names hit_chan\[[expr {10 * $lane + $bit}]\]
    }
  }
  set_io_pin_constraint -region bottom:[span $x [expr {$x + $map_width}]] -pin_names $names -group -order
  incr link
}

# The clock and reset enter in the middle gap of the map row.
lassign [lindex $::fp(map_gaps) 1] gap_x0 gap_y0 gap_x1
set_io_pin_constraint -region bottom:[span $gap_x0 $gap_x1] -pin_names {trig_clk trig_rst_n} -group -order

# TRIGGER WORD, NORTH
# Above the west side strip, at the end of the trigger word's way through it.
lassign $::fp(word_box) word_x0 word_y0 word_x1 word_y1
lassign $::fp(array) array_x0 array_y0 array_x1 array_y1
set_io_pin_constraint -region top:[span [expr {$word_x0 + 20.0}] $word_x1] -pin_names [ports trig_word*]

# AHB-LITE, WEST
# Band B and the lower half of the side strip, next to the AHB logic and the history read port.
lassign $::fp(band_b) band_x0 band_y0 band_x1 band_y1
set middle_y [expr {($array_y0 + $array_y1) / 2}]
set_io_pin_constraint -region left:[span $band_y0 $middle_y] \
  -pin_names [concat fab_clk fab_rst_n [ports ahb_*]]

# TEST, EAST
set_io_pin_constraint -region right:[span $band_y0 $middle_y] \
  -pin_names [concat scan_en test_mode [ports scan_in*] [ports scan_out*]]
