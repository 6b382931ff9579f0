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
# early and along equal paths. The trunk starts beside the clock pin and climbs to a fork in the
# middle of band B, level with the channel above the history SRAMs. From there one branch runs to
# the foot of each side strip and up to a tap level with the horizontal channel, where the clock
# pins of the two partitions on that side lie the same distance below and above. Each pin gets a
# buffer of its own beside it. The balancing step joins the trunk to the clock pin.
lassign $::fp(array) array_x0 array_y0 array_x1 array_y1
set port_box [[$block findBTerm trig_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set trunk_x [expr {($array_x0 + $array_x1) / 2}]
set fork_y $station_channel_y
set tap_y $station_channel_level_y
set tap_x(west) [expr {$array_x0 - 40.0}]
set tap_x(east) [expr {$array_x1 + 40.0}]

# Each branch takes a buffer halfway to the foot, since one clkbuf_16 at the fork drove both 800 um
# runs (0.52 pF) with 0.77 ns of slew.
set trunk [place_clock_buffer sector_clock_root [expr {$port_x + 10 * $site_width}] [expr {$core_y0 + $row_height}] NULL]
set fork [place_clock_buffer sector_clock_fork $trunk_x $fork_y $trunk]
foreach side {west east} {
  set middle [place_clock_buffer sector_clock_${side}_middle [expr {($trunk_x + $tap_x($side)) / 2}] $fork_y $fork]
  set foot [place_clock_buffer sector_clock_${side}_foot $tap_x($side) $fork_y $middle]
  set tap($side) [place_clock_buffer sector_clock_${side}_tap $tap_x($side) $tap_y $foot]
}

# NORTH STRIP
# The trigger word registers lie in the north strip above the west side strip, beyond the reach of
# the main tree. They get a root of their own, which the balancing step hangs on the west tap.
lassign $::fp(word_box) word_x0 word_y0 word_x1 word_y1
set north_strip [place_clock_buffer north_strip_clock [expr {($word_x0 + $word_x1) / 2}] \
  [expr {$word_y0 + 2 * $row_height}] NULL]
set moved 0
foreach inst [$block getInsts] {
  if {[string match u_decide.trig_word* [$inst getName]] && [string match *__*df* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $north_strip
    incr moved
  }
}
if {$moved != 32} {
  error "found $moved trig_word registers"
}
puts "clock: $moved registers in the north strip on their own root"

# PARTITION CLOCK PINS
# Clock gates and SRAM clock pins stay on the tree builder's nets.
set middle_x [expr {($array_x0 + $array_x1) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "trg_sector"} {
    continue
  }
  set iterm [$inst findITerm trig_clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_x [expr {$pin_x / double($dbu)}]
  set side [expr {$pin_x < $middle_x ? "west" : "east"}]
  set leaf_x [expr {$side eq "west" ? $pin_x - 20.0 : $pin_x + 10.0}]
  set leaf [place_clock_buffer sector_clock_[$inst getName] $leaf_x [expr {$pin_y / double($dbu)}] $tap($side)]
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
