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


Second route
============

Run ``top-route-2`` (commit 97a5030, 5 threads) took the top from synthesis to
GDS with the fixes above and the partition of ``sector-route-4``. Global
routing had no overflow, and antenna repair after it left one net. Detailed
routing ended with 0 violations after two rounds of antenna repair.

Run ``signoff-top-2``: ``signoff run signoff/trg_top.toml`` on that database,
8 cores, 11 minutes, SIGNOFF FAIL with 23 checks passed. Timing, parasitics,
DRC, LVS, routing, grid, IR, power and the levels check now pass.

.. code-block:: text

   FAIL  equiv, rtl  macros : 5 of 1154 macro inputs differ: u_sector3/scan_in[0], u_sector3/scan_in[2],
                     u_sector2/scan_in[2], u_sector1/scan_in[1], u_sector0/scan_in[3]
   FAIL  rtl        registers : 64 of 1061 registers' next states differ from the RTL:
                     u_history.g_bank[0].capture[0] ... (1 register of the RTL has no partner: u_history.read_pending)
   FAIL  structure  unread_input : 25 unread inputs not listed: ahb_htrans[0], ahb_hwdata[10] ...
   FAIL  crossings  synchroniser/u_cfg_bridge.* : logic ahead of u_ahb.bridge_read_data[0] joins
                     u_cfg_bridge.response_data[0], u_cfg_bridge.response_error and can glitch ...
   FAIL  antenna    report_face[58] on met1 (ratio 443.27, at most 400.00),
                     net6793 on met5 at u_sector3/patch_valid[7] (ratio 15078.86, at most 8045.44)
   FAIL  clocks     port_skew/func/ss_100C_1v60/fab_clk : 0.62669 ns (at most 0.6)
   FAIL  electrical slew/func/ss_100C_1v60 : 298 pins over; worst u_history.g_bank[1].u_read_gate.u_gate/SCE 2.03 ns

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-top-1``
     - ``signoff-top-2``
   * - setup slack at ss
     - -0.009 ns
     - passes (flat: +0.364 ns)
   * - hold slack
     - -0.352 ns
     - passes (flat: +0.056 ns at ff)
   * - nets without parasitics
     - 21
     - 0
   * - slew pins over at ss
     - 580, worst 6.0 ns
     - 298, worst 2.03 ns
   * - antenna nets
     - 2
     - 2
   * - DRC
     - 12 off-grid
     - clean

What the misses are:

* The flow stitched the top's own trigger registers ahead of five partition
  chains, so those partitions' scan inputs no longer came from the nets of the
  RTL. They now follow the partition chains (next run).
* Synthesis merged ``u_history.read_pending`` with an equal register, so the
  capture registers behind its clock gate find no partner in the RTL. The RTL
  holds the same flag twice. This is left for a reasoned RTL change.
* The unread AHB inputs are as the interface description states and are now
  listed with that reason. The crossing entries were narrowed: request and
  acknowledge as synchronizers, the held address, write data and response as
  qualified data.
* The slew misses sit on about ten nets that run 1.3 mm north across the
  partition array to the north strip, from a repair buffer in band B to one
  buffer, with 33 to 44 antenna diodes each. Nothing can be placed over the
  array or in the channel, so neither repair nor the diodes can go where they
  are needed. The plan routes the trigger word through the side strips, where
  repeaters can stand, and that is the next change.
* The fabric port registers were 27 ps over the 0.6 ns bar. The early leaves of
  ``fab_clk`` are now padded like those of ``trig_clk``.


Third route
===========

Runs ``top-route-3`` and ``top-route-4`` (commits f59675d and 9f4940b, 6 and 8
threads) took the top from placement to GDS with the top's registers stitched
after the partition chains, the early leaves of ``fab_clk`` padded, and the
crossing entries narrowed. The first of them left the partition's chain-end net
with the name of the scan output port, so a written netlist drove the port twice
(``structure``: 5 nets with drivers that can fight, and the scan shift saw five
chains unknown after 1,945 cycles). The net is now renamed, and ``top-route-4``
differs from ``top-route-3`` in that name alone.

Run ``signoff-top-4``: ``signoff run signoff/trg_top.toml --record`` on
``top-route-4``, 8 cores, 11 minutes, SIGNOFF FAIL with 28 checks passed.

.. code-block:: text

   FAIL  antenna    1 nets break an antenna rule: net7307 on met5 at u_sector3/patch_code[63]
                    (ratio 14197.33, at most 10450.52)
   FAIL  electrical slew/func/ss_100C_1v60 : 104 pins over; worst _14977_/B 2.784 ns (at most 0.75)
                    capacitance/func/ss_100C_1v60 : 1 pins over; worst clock_delay_34/X 82.24 fF (at most 81.49)
   PASS  equiv, rtl, structure, crossings, clocks, slack, parasitics, drc, lvs, ir, power, levels, ...
   SIGNOFF FAIL trg_top (not signed off): 28 passed; failed: antenna, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-top-2``
     - ``signoff-top-4``
   * - checks passed
     - 23
     - 28
   * - setup slack at ss
     - +0.263 ns
     - +0.118 ns
   * - hold slack at ff
     - +0.098 ns
     - +0.078 ns
   * - port registers from the mean
     - 0.627 ns (fab_clk, over 0.6)
     - 0.551 ns
   * - clock slew at typical
     - 111 ps
     - 111 ps
   * - slew pins over at ss
     - 298
     - 104
   * - antenna nets
     - 2
     - 1
   * - static IR drop, worst rail
     - 0.056%
     - 0.050%
   * - power on the workload (typical)
     - 178.0 mW
     - 178.6 mW

The merged ``read_pending`` flag no longer fails ``rtl``: with the partitions'
scan inputs back on their RTL nets, the register matching found its partner.

Open: the slew and antenna misses are the long nets from band B to the north
strip and to the northern partitions (trigger word, hit buses and reports of
``u_sector2`` and ``u_sector3``). They cross the array, where no cell can stand,
and the diodes that antenna repair puts at their ends load them further. The
plan gives these nets to the side strips with their repeaters, and the next step
is a placed repeater column in each side strip that these nets must pass, as the
trunk does for the clock. Both misses are in signoff/pending.


Repeaters in the side strips (not kept)
=======================================

Runs ``top-strip-1`` and ``top-strip-2`` (working copies of 2d02980, not
committed) tried the plan's answer to the long nets. After global placement a
hook found the 114 nets that run from below the array to its northern half or
back, and put each through a column of three ``buf_8`` repeaters, 400 um apart,
in the side strip next to its northern end (342 repeaters).

* ``top-strip-1`` marked the repeaters dont_touch, and placement repair stopped
  on them: ``[ERROR RSZ-3006] Failed to insert buffer before loads for net
  net8320``.
* ``top-strip-2`` left them free and spread the columns over twelve lanes of
  the strip. Global routing itself had no overflow, but the incremental route
  after the first antenna round stopped with ``[ERROR GRT-0232] Routing
  congestion too high``, at the mouth of the vertical channel in band B
  (capacity 16, usage 17), where the horizontal runs from ``u_decide`` to the
  strips meet the hit buses and the clock trunk.

So the repeaters alone do not solve it. The horizontal runs from band B to the
strips need room of their own above the history SRAMs, or ``u_decide``'s E16
and E11 stages need to sit in the strips, and that is the next attempt.


Interface on the west edge, repeater stations (revision 2)
==========================================================

With the partition's interface on its west edge (run ``sector-route-5``), each
copy faces a side strip near the horizontal channel. The top was rebuilt on that
abstract with the floorplan of revision 2 of the plan:

* ``strip_repeaters.tcl`` finds every net between band B and a partition by
  query (the ring and polar exchange, the clock and the strap ties excepted)
  and fixes one buf_4 at each station from the middle of band B out to the
  strip level of the pins that it serves, before global placement. The
  trigger word climbs the west strip to its output registers in the north
  strip above it.
* Band B's channels above and below the history SRAMs grow from 80 to 110 um,
  as the plan review counted (die 2,121.52 x 2,448.00 um).
* The partition trunk forks in band B and taps each side strip level with the
  horizontal channel.

Three placement attempts stopped before the first complete run (8 threads each):

* ``top-place-6``: the repeaters were marked dont_touch, and the placer's
  virtual repair stopped on one of them: ``[ERROR RSZ-3006] Failed to insert
  buffer before loads for net trig_reset_n``. The repeaters stay fixed through
  global placement only (``place_release.tcl`` frees them after it), and the
  placer's buffer removal was seen to keep all 1,619 of them.
* ``top-place-7``: placement repair ended with signal 11. Under gdb the stack
  was 34,729 frames of ``sta::Levelize::visit`` below
  ``rsz::RepairDesign::makeRepeater``. With its debug output, repair showed an
  a2111oi_1 in the AHB decode at 0.49 ns of slew with no load, over the 0.375
  ns that the 50% slew margin leaves, and it put a buf_1 behind it without end.
  Repair held to the cell's footprint cannot size the gate up, so the top now
  sets ``MATCH_CELL_FOOTPRINT = 0``.
* ``top-place-8``: routability-driven placement inflated the cells by 135%
  round the fixed stations and never brought the overflow under 0.12:
  ``[ERROR GPL-0305] RePlAce diverged during gradient descent calculation``.
  It is off for the top, as for the partition, and congestion is judged at
  global routing.

Run ``top-route-5`` (commit 653dc94) then placed 261 nets through 1,619
repeaters and reached GDS. Global routing ended with no overflow after 18 extra
iterations. The band B count (``make top-band-count``) on its placement:

.. code-block:: text

   band_b west cut x 985.78 um: nets 381 (partition 148, history SRAM 32, logic 201, clock 0)
   band_b east cut x 1378.16 um: nets 261 (partition 115, history SRAM 41, logic 105, clock 0)

Antenna repair found 728 nets over the rule at first and 0 after five rounds,
and slew was repaired again with the diodes in place. Detailed routing ended
with 0 violations. A scan of the routed DEF found no wire of any net over a
partition, but three nets ran up the vertical channel between the array's
columns, and ``u_decide``'s E16 word registers had been pulled into the north
strip: the scan stitch had chained them next to the output registers there.

Run ``signoff-top-5`` on it: SIGNOFF FAIL, 26 checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-top-4``
     - ``signoff-top-5``
   * - setup slack at ss
     - +0.118 ns
     - +0.136 ns
   * - hold slack at ff
     - +0.078 ns
     - -0.067 ns, 1 endpoint (scan path into ``trig_word[0]``)
   * - antenna
     - 1 net
     - 0 nets
   * - slew over 0.75 ns at ss
     - 104 pins, worst 2.78 ns
     - 17 pins, all on one clock net, 2.40 ns
   * - port skew of trig_clk at ss
     - 0.551 ns
     - 0.893 ns (north strip registers late)
   * - DRC, LVS
     - clean
     - clean
   * - static IR drop, VDD and VSS
     - 0.050% worst
     - 0.044% and 0.055%
   * - power on the workload (typical)
     - 178.6 mW
     - 177.5 mW

The slew misses sit on one net. The partitions' registers came out 2.1 ns
later than the top's, so the balancing step put delay cells ahead of the tree
builder's two roots, and the last of them drove both roots, far apart (171 fF,
2.4 ns). The fork drove both 800 um branches (0.52 pF, 0.77 ns). The north
strip's registers ended 0.9 ns after the top's mean, which fails port skew and
gives the one hold miss. The fixes of the next run: the tree's roots get one
buffer in front of them, each trunk branch a buffer halfway, and the output
registers one scan run of their own after the chain that ends in ``u_sector3``.

Runs ``top-route-6`` and ``top-route-7`` (commits 273f008 and 8b30456 to
001ef21) reached detailed routing with 0 violations and 0 antenna nets, and
their estimated timing had no slew or capacitance miss (setup +0.24 ns, hold
+0.10 ns on ``top-route-6``). Both stopped in the flow's final report:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance wire7403/VPWR at location (1016.597um, 628.625um).
   [WARNING PSM-0039] Unconnected instance wire7404/VPWR at location (1044.197um, 661.265um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The first such stop (a buffer in a gap between the map SRAMs) looked like an
unpowered row, and the gaps lost their rows. The cause was the slew repair
before detailed routing: that stage loads no list of cells to avoid, and repair
chose ``sky130_fd_sc_hd__probec_p_8``, a buffer with a met5 probe pad that no
strap reaches. The hook now sets the platform's list first (commit bd56ba6). A
first try with ``global_connect`` after the repair (001ef21) changed nothing.
