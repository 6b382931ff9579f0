source $::env(SECTOR_FLOW)/padding.tcl

# LAYER ADJUSTMENTS
# met1 is held back most, because every cell pin lands on it and the rails take a track in
# eight. The first routed netlist failed on met1 shorts at a global-route demand of 54% of its
# tracks, and these values bring that to about a third. Horizontal wiring moves to met3, which
# then carries about 60%, and met4 keeps its full capacity. With the interface on the west edge
# the hit bus and report flow east and west, and met3 overflowed by 17 beside the met4 straps,
# whose via stacks notch it, so met3 keeps its full capacity too.
set_global_routing_layer_adjustment met1 0.55
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
set_routing_layers -signal met1-met4 -clock met3-met4

# PIN DIODES
# The top routes its wires up to the input pins and sees only the abstract behind them, so every
# signal input but the clock gets a diode beside its pin. The top's copy of the LEF then gives the
# pin that diffusion area, and the top's nets need no diodes of their own in the channels, which
# hold no cells.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set core [$block getCoreArea]
set diode_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "trig_clk"} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 3000)}]
  set diode [odb::dbInst_create $block $diode_master pin_diode_[incr diode_count]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm DIODE] connect [$bterm getNet]
}
global_connect
detailed_placement
check_placement -verbose
puts "pin diodes: $diode_count"
