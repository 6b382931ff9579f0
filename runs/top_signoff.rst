===============================
Routing and sign-off of trg_top
===============================

First route
===========

Run ``top-route-1`` (commit 63f223f with the clock scripts of ``top-cts-5``,
8 threads) took the top from its clock tree through global and detailed
routing, antenna repair and GDS. Global routing had no overflow (met1 15%,
met2 18%, met3 12%, met4 9%, met5 5% of the derated tracks). Detailed routing
took 16 minutes and ended with 0 violations after three rounds of antenna
repair.

Run ``signoff-top-1``: ``signoff run signoff/trg_top.toml`` on that database,
8 cores, 10 minutes, SIGNOFF FAIL with 17 checks passed.

.. code-block:: text

   ERROR gatesim  final/build : yosys exited with 1: ... Cannot add cell `\clock_delay_35' because a
                  signal with the same name was already created
   FAIL  parasitics  ss_100C_1v60 : 21 of 13881 loaded nets have no or partial parasitics:
                  clock_delay_37, clock_leaf_28, clock_leaf_27, ...
   FAIL  drc      rule/m4_OFFGRID : 12 of 'x.1b : OFFGRID vertex on m4' at (1339.18, 758.65) ...
   FAIL  antenna  2 nets break an antenna rule: polar_out[45] on met2 at u_sector1/polar_in[3]
                  (ratio 503.44, at most 400.00), net7416 on met3 at u_sector3/patch_code[35]
   FAIL  electrical  slew/func/ss_100C_1v60 : 580 pins over; worst ANTENNA_405/DIODE 5.998 ns
                  (at most 0.75); capacitance: fab_clk 480.8 fF (at most 353.4),
                  u_map3.u_ram.u_sram/dout0[6] 31.3 fF (at most 27.56)
   FAIL  clocks   port_skew/func/ss_100C_1v60/fab_clk : 1.1696 ns (at most 0.6)
   FAIL  slack    hold/func/ss_100C_1v60 : -0.35205 ns, u_sector0/report_seeds[0] to
                  u_decide.seeds_e11[0]$_DFF_P_/D; setup -0.009 ns into u_sector3/hot_threshold[4]
   PASS  lvs, routing, grid, placement, macros, levels, sdc, constrained, exceptions, bench, coverage, mutants

What we found:

* The clock scripts named each new cell's output net after the cell. A SPEF
  reader takes the node ``NAME:N`` of such a net for a pin of the instance
  ``NAME``, so 21 clock nets lost their parasitics, and Yosys refused the
  netlist, which stopped every check that simulates or proves it. The nets
  now carry a ``clknet_`` prefix. The hold misses out of the partitions and the
  late fabric registers were read with those clock nets unannotated.
* The keep-out's edges were off the 5 nm grid, and the met4 straps that end
  there failed the kit's off-grid rule. The box is now widened to the grid.
* The partitions' inputs had no diode and their pins sit on the channel edges,
  where the top can place no cell. Antenna repair put up to 22 diodes on one
  net at the mouths of the channels, 500 um from the pin, and the long stubs
  gave slews of 6 ns. Each partition input now gets a diode beside its pin
  inside the partition, and the top's copy of the partition LEF states its
  diffusion area.
* The fabric clock pin drove a 481 fF net, and four SRAM data outputs were
  10% over their 27.6 fF limit. A root buffer now sits beside each clock pin,
  and the top's repair keeps a 20% margin on capacitance.
