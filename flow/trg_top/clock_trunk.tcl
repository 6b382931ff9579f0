source $::env(TOP_FLOW_DIR)/geometry.tcl

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc place_clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  if {$input ne "NULL"} {
    [$inst findITerm A] connect $input
  }
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# PARTITION TRUNK
# The partitions' own trees are about as deep as the top's, so their clock pins must be reached
# early and along equal paths. The trunk starts beside the clock pin, climbs to the mouth of the
# vertical channel and forks there. One tap feeds the two southern partitions. The other sits at the
# top of the channel and feeds the northern pair, whose clock pins face north. Both taps lie on the
# channel's centre line, and each partition pin gets a buffer of its own beside it on the tap's row,
# so every tap-to-pin path has the same length. The balancing step joins the trunk to the clock pin.
lassign [lindex $::fp(channels) 0] channel_x0 channel_y0 channel_x1 channel_y1
set trunk_x [expr {($channel_x0 + $channel_x1) / 2}]
lassign $::fp(array) array_x0 array_y0 array_x1 array_y1
set port_box [[$block findBTerm trig_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]

set root_y [expr {$core_y0 + $row_height}]
set trunk [place_clock_buffer sector_clock_root [expr {$port_x + 10 * $site_width}] $root_y NULL]
set fork [place_clock_buffer sector_clock_fork $trunk_x [expr {$array_y0 - 6 * $row_height}] $trunk]
set south_y [expr {$array_y0 - 3 * $row_height}]
set north_y [expr {$array_y1 + 3 * $row_height}]
set south [place_clock_buffer sector_clock_south $trunk_x $south_y $fork]
set north [place_clock_buffer sector_clock_north $trunk_x $north_y $fork]

# NORTH STRIP
# The trigger word registers and the report registers of the northern partitions lie in the north
# strip, beyond the array. A branch of the main tree would reach them round the partitions, so they
# get a root of their own at the top of the channel, which the balancing step feeds from the trunk.
set north_strip [place_clock_buffer north_strip_clock $trunk_x [expr {$array_y1 + 6 * $row_height}] NULL]
set trig_net [[$block findBTerm trig_clk] getNet]
set moved 0
foreach iterm [$trig_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getMaster] ne "NULL" && ![[$inst getMaster] isBlock] && [$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    if {$y > $array_y1 * $dbu && ![string match *dlclkp* [[$inst getMaster] getName]]} {
      $iterm disconnect
      $iterm connect $north_strip
      incr moved
    }
  }
}
puts "clock: $moved registers in the north strip on their own root"

# PARTITION CLOCK PINS
# Clock gates and SRAM clock pins stay on the tree builder's nets.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "trg_sector"} {
    continue
  }
  set iterm [$inst findITerm trig_clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set sector_y [expr {[[$inst getBBox] yMin] / double($dbu)}]
  if {$sector_y < ($array_y0 + $array_y1) / 2} {
    set leaf [place_clock_buffer sector_clock_[$inst getName] [expr {$pin_x / double($dbu)}] $south_y $south]
  } else {
    set leaf [place_clock_buffer sector_clock_[$inst getName] [expr {$pin_x / double($dbu)}] $north_y $north]
  }
  $iterm disconnect
  $iterm connect $leaf
}

# TREE BUILDER
# Only the registers' clock nets and the gated nets are built, since the tree builder would
# otherwise buffer the trunk again.
set clock_nets {trig_clk fab_clk clknet_north_strip_clock}
foreach inst [$block getInsts] {
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $clock_nets " "]]
