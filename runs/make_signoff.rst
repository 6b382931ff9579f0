==================================
make signoff from a clean checkout
==================================

Run ``make-signoff-1``: ``make signoff NUM_CORES=4 TOP_CORES=4 SIGNOFF_CORES=4``
in a fresh clone of commit 97a5030, with an empty ``build/``. Both levels were
built to GDS from the committed files, then sign-off and the project's own
checks ran. The steps took 96 minutes while other runs shared the machine.

.. code-block:: text

   step                 status   minutes
   sector-synth         PASS           0
   sector-floorplan     PASS           0
   sector-place         PASS           2
   sector-cts           PASS           1
   sector-route         PASS          48
   sector-final         PASS           1
   sector-abstract      PASS           0
   top-synth            PASS           0
   top-floorplan        PASS           0
   top-place            PASS           3
   top-cts              PASS           1
   top-route            PASS          18
   top-final            PASS           0
   signoff-sector       PASS           6
   signoff-top          FAIL          10
   scan-shift-sector    PASS           0
   scan-shift-top       PASS           1
   xcheck               PASS           0
   check-floorplan      PASS           0
   flat-timing          PASS           5
   check-routed         PASS           0
   check-ir-split       PASS           0
   1 steps did not pass

The partition gave SIGNOFF PASS and the top SIGNOFF FAIL with 23 checks
passed, the same verdicts as ``signoff-sector-3`` and ``signoff-top-2`` on the
same commit, so the build repeats from the committed files. The later fixes
(``signoff-top-4``) have not been through a clean ``make signoff`` yet.


Run ``make-signoff-2``: ``make signoff`` in a fresh clone, with an empty
``build/`` and 8 threads on every level. It started at commit 8b30456 and was
fast-forwarded to bd56ba6 before its top stages (the commits between change
only the top's row cutting and its slew repair before detailed routing). A
first start with an empty ``HOME`` stopped in the partition's LVS, where Magic
crashed at start-up (``magic exited with -11``), and the steps were started
again with ``HOME`` set, reusing the stamped stages.

.. code-block:: text

   step                 status   minutes
   sector-route         PASS          42
   top-route            PASS          27
   top-final            PASS           1
   signoff-sector       PASS           7
   signoff-top          FAIL          10
   scan-shift-sector    PASS           0
   scan-shift-top       PASS           1
   xcheck               PASS           0
   check-floorplan      PASS           0
   flat-timing          FAIL           6
   check-routed         PASS           0
   check-ir-split       PASS           0

The partition gave SIGNOFF PASS with 29 checks and exactly the figures of
``signoff-sector-4`` (setup +0.108 ns, hold +0.039 ns), so its build repeats at
8 threads. The top (``top-route-8``, ``signoff-top-6``) gave SIGNOFF FAIL, 27
checks passed:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.89282 ns (at least 0), hit_valid[0] to u_link_in.u_chan_gate.u_gate/GATE; 6 of 3213 endpoints miss
   fail slew/func/ss_100C_1v60: 2 pins over; worst clock_tree_1/A 1.942 ns (at most 0.75), clock_delay_48/X 1.941 ns
   fail port_skew/func/ss_100C_1v60/trig_clk: 2.0293 ns (at most 0.5), u_link_in.lane_chan[68]$_DFF_P_/CLK at 4.62, mean 6.649

Antenna, routing, DRC, LVS, IR drop (VDD 0.041%, VSS 0.048%), power (177.0 mW)
and hold (+0.064 ns) pass. Flat timing across both levels:

.. code-block:: text

   mode   corner           setup     hold  setup across  hold across  unannotated      skew  result
   func   ss_100C_1v60    -0.221   -0.982         0.288        0.487            0     0.221  FAIL
   func   ff_n40C_1v95     4.048   -0.336         4.048        0.168            0     0.085  FAIL

Diagnosis. The partitions' registers sit about 2.1 ns after the top's before
balancing, so the balancing step puts about 2 ns of delay cells in front of
the buffer that drives the tree builder's roots. After legalization the last
delay cell drives that buffer over a long wire (105.7 fF, 1.94 ns of slew), and
with routed parasitics the top's tree ends about 1.6 ns later than the
placement estimate (mean 6.65 ns at ss against 5.06 ns). The link clock gate
and its input registers hang on the trunk ahead of the delay chain, so they
are now 2 ns early: setup fails at the gate, and the port skew of the link
registers is 2.03 ns. The next step is to take the delay from the partitions'
side instead: fewer trunk stages, the top's tree rooted later with stronger
delay buffers placed next to the buffer they drive, and the link gate balanced
after routing parasitics are known.

Run ``make-signoff-3``: ``make signoff`` in a fresh clone of commit 0146306,
with an empty ``build/`` and 8 threads on every level, on a machine whose
cache had been emptied. Steps that followed the checks below (the late change)
are left out here.

.. code-block:: text

   step                 status   minutes
   sector-synth         PASS           0
   sector-floorplan     PASS           0
   sector-place         PASS           4
   sector-cts           PASS           1
   sector-route         PASS          61
   sector-final         PASS           1
   sector-abstract      PASS           0
   top-synth            PASS           0
   top-floorplan        PASS           0
   top-place            PASS           3
   top-cts              PASS           1
   top-route            PASS          29
   top-final            PASS           1
   signoff-sector       PASS           8
   signoff-top          FAIL          13
   scan-shift-sector    PASS           0
   scan-shift-top       PASS           2
   xcheck               PASS           0
   check-floorplan      PASS           0
   flat-timing          FAIL           6
   check-routed         PASS           0
   check-ir-split       PASS           0

The partition repeated ``signoff-sector-4`` exactly (SIGNOFF PASS, setup
+0.108 ns, hold +0.039 ns). With the delay chain kept in one piece
(``top-cts-6``), the top's clock and electrical checks passed, and only their
stale pending rows failed. One setup path was left:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.02651 ns (at least 0), scan_in[5] to u_sector3/scan_in[0]; 1 of 3213 endpoints miss

Flat timing failed on the same port, 0.32 ns short inside the partition:

.. code-block:: text

   mode   corner           setup     hold  setup across  hold across  unannotated      skew  result
   func   ss_100C_1v60    -0.324    0.284        -0.324        1.717            0     0.209  FAIL
   setup  top to partition  -0.324  scan_in[5] -> u_sector3/u_window/count_history[408]$_DFF_P_/SCD

The path takes the port's half-period budget, 4.1 ns of repeaters across the die
to the north-west partition, and 2 ns inside it to the first flop of its chain.
While ``scan_en`` is low no flop captures ``scan_in``, so the path cannot fail
in functional operation, and shift mode times it at 20 MHz.

We first tried a repair on the routed top inside the route stage: extract,
time in functional mode, and size the cells of paths under 0.15 ns. The
extracted timing agreed with sign-off within 66 ps once the SPEF was read back
(extraction alone left the timer without wires, and it read +1.49 ns). But
``detailed_route`` on the routed top stopped on 66 nets with non-orthogonal
wires (DRT-1010), and without the incremental global route it crashed. That
stage was dropped.

Commit 3a1d365 drops setup from ``scan_in`` in functional sign-off instead, and
keeps its hold check. The flow's constraints are unchanged, so the layout is
the same. ``check-scan-inputs`` shows on both databases that every scan input
reaches only scan data pins enabled by ``scan_en``, and fails on a flop's data
pin hung on ``scan_in[0]``. On the layout of 0146306 with the new constraints:

.. code-block:: text

   signoff --only slack,sdc,exceptions,constrained,clocks,electrical,record
   PASS  exceptions   3 of 3 items passed
   figures: setup_slack_ns=0.51587 hold_slack_ns=0.080013 exceptions=23

   mode   corner           setup     hold  setup across  hold across  unannotated      skew  result
   func   ss_100C_1v60     0.401    0.284         0.495        1.717            0     0.209  PASS
   func   ff_n40C_1v95     4.053    0.086         4.053        0.502            0     0.073  PASS
   shift  ss_100C_1v60     1.407    0.284         1.407        1.717            0     0.209  PASS
   shift  ff_n40C_1v95     6.985    0.086         6.985        0.502            0     0.073  PASS
   FLAT TIMING PASS

The slack, clocks and electrical items then failed only on their pending rows,
and record on the old figures. Both were updated in 3a1d365.


Run ``make-signoff-4``: ``make signoff`` in a fresh clone of commit 3a1d365,
with an empty ``build/`` and 8 threads on every level.

.. code-block:: text

   step                 status   minutes
   sector-synth         PASS           0
   sector-floorplan     PASS           0
   sector-place         PASS           4
   sector-cts           PASS           1
   sector-route         PASS          47
   sector-final         PASS           1
   sector-abstract      PASS           0
   top-synth            PASS           0
   top-floorplan        PASS           0
   top-place            PASS           2
   top-cts              PASS           1
   top-route            PASS          23
   top-final            PASS           1
   signoff-sector       PASS           7
   signoff-top          FAIL          12
   scan-shift-sector    PASS           0
   scan-shift-top       PASS           2
   xcheck               PASS           0
   check-scan-inputs    PASS           0
   check-floorplan      PASS           0
   flat-timing          PASS           6
   check-routed         PASS           0
   check-ir-split       PASS           0
   eco-sector           FAIL           1

The partition passed with the figures of ``signoff-sector-4`` again. The top
repeated the layout of ``make-signoff-3`` exactly (same areas, wire length and
slack), so the new constraints left the flow alone. Its sign-off passed 30
checks and failed one:

.. code-block:: text

   fail unlisted/func: 7 crossings with no [[crossing]] entry: scan_in[6] (asynchronous) to u_sector3.scan_in[2] (trig_clk)
   figures: setup_slack_ns=0.51587 hold_slack_ns=0.080013 power_mw=176.91 cell_area_um2=1.3198e+05 wire_length_um=1.4056e+06
   SIGNOFF FAIL trg_top (not signed off): 30 passed; failed: crossings

With its setup dropped in functional mode, the crossings check takes
``scan_in`` for an asynchronous input. Commit 39eed10 lists it as a
functional-mode crossing with its reason, and ``signoff run --only crossings``
on the databases of this run then passed. A clean ``make signoff`` at that
commit has not been run yet. Flat timing passed in both modes at both corners:

.. code-block:: text

   mode   corner           setup     hold  setup across  hold across  unannotated      skew  result
   func   ss_100C_1v60     0.401    0.284         0.495        1.717            0     0.209  PASS
   func   ff_n40C_1v95     4.053    0.086         4.053        0.502            0     0.073  PASS
   shift  ss_100C_1v60     1.407    0.284         1.407        1.717            0     0.209  PASS
   shift  ff_n40C_1v95     6.985    0.086         6.985        0.502            0     0.073  PASS

The worst paths at the top, from its sign-off reports:

.. code-block:: text

   setup func ss   +0.516 ns  u_sector0 -> scan_out[0]
   setup func ss   +0.560 ns  hit_valid[6] -> u_link_in.u_chan_gate.u_gate/GATE
   hold  func ff   +0.080 ns  hit_chan[55] -> u_link_in.lane_chan[55]$_DFF_P_

The late change stopped in its first step, because the ECO scripts of 3a1d365
could not place 35 of the 48 new flops in a scan chain (FLW-0972). The stage was
reworked in 0674dbf.


Run ``make-signoff-5``: ``make signoff`` in a fresh clone of commit 051e345,
with an empty ``build/`` and 8 threads on every level. The frozen levels and
every own check ran at that commit. Before the late change's steps began, the
checkout was moved forward to commit ec90873, whose changes touch only the ECO
scripts, the hand-off and the documents, so the stage hashes of both frozen
levels were those of 051e345.

.. code-block:: text

   step                 status   minutes
   sector-synth         PASS           0
   sector-floorplan     PASS           0
   sector-place         PASS           2
   sector-cts           PASS           1
   sector-route         PASS          49
   sector-final         PASS           1
   sector-abstract      PASS           0
   top-synth            PASS           0
   top-floorplan        PASS           0
   top-place            PASS           3
   top-cts              PASS           1
   top-route            PASS          30
   top-final            PASS           1
   signoff-sector       PASS           9
   signoff-top          PASS          13
   scan-shift-sector    PASS           0
   scan-shift-top       PASS           2
   xcheck               PASS           0
   check-scan-inputs    PASS           0
   check-floorplan      PASS           0
   flat-timing          PASS           7
   check-routed         PASS           0
   check-ir-split       PASS           0
   eco-sector           FAIL          38

The late change's first step was stopped by hand in its first detailed-route
pass, because a full route of the changed partition at 4 threads would have
run past the end of the session (``eco-sector-6`` below). Its later steps did
not run, so this run signs off the frozen design only.

Both levels repeated the layouts of ``make-signoff-4`` exactly (same areas,
wire length, slack and flat-timing table), and both passed ``signoff``:

.. code-block:: text

   SIGNOFF PASS trg_sector: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS trg_top: 31 passed; not applicable: frozen, rebuilt, faults

The worst paths of each level, from the slack check of each run:

.. code-block:: text

   trg_sector  setup func ss  +0.108 ns  hot_threshold[2] -> u_neighbor/hot[3]$_DFF_P_/D
   trg_sector  hold  func ff  +0.039 ns  u_window/ringh_out[51]$_DFF_P_/Q -> ringh_out[51]
   trg_sector  hold  func ff  +0.069 ns  u_sector_in/code_q[43]$_DFF_P_/Q -> u_sector_in/hit_patch[33]$_DFF_P_/D
   trg_top     setup func ss  +0.516 ns  u_sector0/scan_out[2] -> scan_out[0]
   trg_top     setup func ss  +0.560 ns  hit_valid[6] -> u_link_in.u_chan_gate.u_gate/GATE
   trg_top     hold  func ff  +0.080 ns  hit_chan[55] -> u_link_in.lane_chan[55]$_DFF_P_/D

``signoff run --release`` on the outputs of this run (commit 07e3850, whose
frozen levels are those of 051e345, 3 jobs) passed both levels, the record of
figures against ``runs/signoff.csv`` included:

.. code-block:: text

   SIGNOFF PASS trg_sector: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS trg_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff HANDOFF_DESIGN=frozen`` on the same build wrote both levels'
views, the SDC of each mode now by ``write_sdc`` with 458 ``-reference_pin``
budgets in the top's functional file and no ``source`` line. The views were not
read back into another tool.

The partition's routed database of this run is the frozen database of the late
change. It is byte for byte the one of ``make-signoff-4`` and of the ECO
rehearsals below.


Partition ECO rehearsal
=======================

Run ``eco-sector-1``: ``make eco-sector`` at commit 0674dbf on the frozen
partition database (the build of ``make-signoff-4``'s commits, 4 threads). The
earlier stage destroyed the wiring of every old net over a new cell (1,658 nets,
262 mm of the partition's 1,113 mm), and the incremental global route ripped up
3,000 to 4,700 untouched nets in its congestion loop, so detailed routing began
at 28,000 to 50,000 violations. Now only nets whose pins change are routed again
(1,901), the incremental route runs with ``-allow_congestion``, and the new
cones get their own slew repair.

.. code-block:: text

   Cones: 48 registers and 1126 gates added, 15 registers rewired, 378 dead gates removed.
   Electrical repair: 20 buffers added.
   Scan chains: 891 891 891 891 flops.
   Paths through the change after global routing: setup -0.269 ns, hold 0.473 ns.
   violations by pass: 16093 7691 7015 4442 3296 2443 1888 ...

A working-copy run of the same script reached 1,025 violations at the tenth pass
after 58 minutes of detailed routing, and was stopped there. Neither run has
routed clean yet, so antennas, extracted timing, the GDS and ``signoff`` of the
ECO level have not been reached. Global-route adjustments of 0 in place of 0.55
and 0.25 on met1 and met2 cut the overflow from 1,698 to 642 in global-route-only
trials, and have not been tried in a detailed route. Setup through the change
reads -0.27 ns at global route, at ``supported[24]`` and ``seed_tally[8]``.


Partition ECO routing
=====================

Five more runs of ``make eco-sector-layout`` on the same frozen database tested
how to route the change. They ran from working copies between commits 051e345
and 0f96bee, whose stage script was then committed as ``eco-sector-6`` ran.
``eco-sector-3`` and ``eco-sector-5`` used 3 threads and the others 4. Each began from the same
placed change: 48 flops and 1,126 gates, 8 of them on spares, 20 slew repair
buffers, 378 dead gates removed, and chains of 891 flops. The new cells lie all
over the partition (about 20 to 35 in each eighth of the core), because the
``supported`` cones read window counts from every part of ``trg_neighbor``.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - run
     - method
     - detailed route
   * - ``eco-sector-1``
     - changed nets only (1,901), incremental global route with
       ``-allow_congestion``
     - 16,093, 7,691, 7,015, 4,442 ... 1,025 at the tenth pass after an hour
   * - ``eco-sector-2``
     - changed nets, incremental global route with its congestion loop, which
       ripped up 4,700 more nets and ended with no overflow
     - 69,237 after the first pass (27 minutes), stopped
   * - ``eco-sector-3``
     - as ``eco-sector-2``, then every wire destroyed, guides kept
     - 49,000 at 80% of the first pass, stopped
   * - ``eco-sector-5``
     - as ``eco-sector-1``, new cells padded by two sites
     - 15,253, 6,782, 6,032, 3,494, 2,611, stopped at the fifth pass
   * - ``eco-sector-4``
     - every wire destroyed, fresh global route (overflow 215 on 296,014
       edges), then the flow's antenna repair
     - ``repair_antennas`` crashed (signal 11 in ``RepairAntennas::setDiodeLoc``)
   * - ``eco-sector-6``
     - as ``eco-sector-4`` without the antenna repair at global route
     - 24,944, 15,729, 14,447, 7,738, 3,916, 2,811, 1,868, 1,360, 1,091,
       829, 412, 239, 172, 89, 31, 21, 21, 21, 20, 20, 20, stopped after
       two hours

The frozen partition's own route went 18,266, 10,797, 10,393, 3,654, 1,619,
596 and reached 0 at the seventeenth pass. Routing the changed nets alone over
the frozen wires converges, but slowly, and letting more nets move made the
first pass worse, while a fresh route of every net follows the frozen route's
pattern at about twice its count. The stage now routes every net again. A
standalone session on the database of ``eco-sector-5`` repeated the crash of
``repair_antennas`` after a fresh global route, with and without
``-diode_only``, so the stage places antenna diodes by script (a diode beside
each gate pin that ``check_antennas`` reports, legalized with every other cell
locked, its net routed again). The script was seen to stop on a report that
names a pin that is not in the database. Setup through the change reads +1.18
ns at global route after the fresh route, against -0.27 to -0.47 ns with
``-allow_congestion``, whose detours the incremental route had lengthened.

The fresh global route of ``eco-sector-6`` left all of its overflow in one
column of the core, x = 368 to 460 um over its whole height, all of it
horizontal (160 gcells, 1 or 2 tracks over each):

.. code-block:: text

   overflow by eighth of the core (columns west to east, rows north to south)
      0    0    0    0   12    2    0    0
      0    0    0    0   14    3    0    0
      0    0    0    0   20    4    0    0
      0    0    0    0   22    1    0    0
      0    0    0    2   22    0    0    0
      0    0    0    1   33    0    0    0
      0    0    0    0   36    0    0    0
      0    0    0    1   33    0    0    0

1,330 signal nets have pins on both sides of x = 420 um, 124 of them new, and
218 of the 1,166 new cells stand in that column. The frozen route needed extra
global-route iterations to clear the same column, so the change pushes a cut
that was already full. The detailed route's passes slowed to 14 minutes each at
1,091 to 829 violations, then sped up again, and from the sixteenth pass on the
count stayed at 20 or 21. The router's own iterations do not clear those, so the
stage now stops after 25 passes (``ECO_ROUTE_ITERATIONS``) and reports what is
left, which a scripted repair on the routed database has to take over.

Run ``eco-sector-7`` repeated ``eco-sector-6`` at 8 threads with the route
capped at 25 passes (commit 4949456, from 15:15). Its counts matched
``eco-sector-6`` pass for pass as far as it ran (24,944, 15,729, 14,447, 7,738,
3,916, 2,811, 1,868, 1,360, 1,091, 829, 412, 239, 172), and its passes took
about as long, so the slow part of this route does not gain from more threads.
It was stopped at 17:20, before the cap, so the capped stage has not run to its
end.

The repair of the last violations was tried on the frozen database with one
gate (``u_neighbor/_18770_``) counted as new and a made-up violation on it. The
first try stopped because the gate was locked before it moved (ODB-0359), which
is fixed. Then the gate moved one row, its nets were routed again, and the
router came to 0 violations in six passes (50, 41, 43, 10, 10, 0) in about five
minutes at 6 threads. The repair has not run on the change itself. Placing each new cell on the
side of the cut where most of its pins are, so that fewer new nets cross it, is
the next step that this points to, and has not been tried.


Partition ECO on the rebuilt frozen database
============================================

The machine was replaced before this run, with an empty cache. A fresh clone of
commit 838164d, with an empty ``build/``, built the frozen partition with
``make sector-final`` and then the frozen top with ``make sector-abstract
top-final``, both at 8 threads. The partition's route reached 0 violations at
its seventeenth pass with the counts of ``make-signoff-5`` (18,266, 10,797,
10,393 ...). Commits 77c4615 to b1ca994,
pulled into the clone before the late change's stages, touch only the ECO
scripts, so the frozen stage hashes are those of 838164d.

Commit 77c4615 splits the partition's change into two stamped stages. The route
stage (``sector_eco.tcl``: synthesis of the patched RTL, cones, placement,
fresh global route and detailed route capped at 25 passes) writes
``eco_detailed_route.odb``; the finish stage (``sector_finish.tcl``) starts from
it in a session of its own. A change to the finish, which is where the
remaining work lies, so no longer routes the partition again.

Run ``eco-sector-8``: ``make eco-sector`` (8 threads), route stage at commit
42b8ac4. The change placed as before: 48 flops and 1,126 gates (8 on spares),
20 slew repair buffers, 378 dead gates removed, chains of 891 flops. Its route
repeated ``eco-sector-6`` and ``eco-sector-7`` pass for pass up to the
seventeenth, and then, past where those runs were stopped, its 22nd pass went
from 20 to 2 violations. The stage ended after its 26th pass (iterations 0 to
25) and 148 minutes with two met1 shorts, both in the crowded column (x = 354.8 and 376.4 um):

.. code-block:: text

   violations by pass: 24944 15729 14447 7738 3916 2811 1868 1360 1091 829 412 239
                       172 89 31 21 21 21 20 20 20 2 2 2 2 2
   pass minutes:       10 9 9 11 6 6 5 5 9 15 9 18 10 5 0 0 0 5 0 0 0 7 0 0 0 1

Rehearsal ``eco-rehearsal-8`` ran the same stages in a second clone, at 4
threads, on a copy of the rebuilt frozen database, with the route cut to one
pass so that the finish, the views and sign-off could be tried early on a
routed but unclean layout (13,628 violations). It found three faults, each
fixed before the record's finish stage ran:

* The antenna step stopped (FLW-0962) on ``u_window/window\[257\]...``:
  ``check_antennas`` names cells as the database keeps them, escaped brackets
  included, and the script escaped them a second time (fixed in d2d1159).
* The route stage hangs the new flops' scan enables on the ``scan_en`` port
  net, ahead of the buffer tree that serves the old flops. Sign-off of the
  rehearsal read 4.3 ns of slew at their pins at ss, and 284 pins over the
  limit behind the port. The finish stage now moves each new flop to the
  scan-enable net of the nearest old flop, two at most a net, and routes those
  nets again (b1ca994).
* The ``[frozen]`` table excepted ``ANTENNA_*``, which matches no removed cell,
  and the check fails an unused name (5ee7ef0).

A second rehearsal (``eco-rehearsal-8b``) wrote the partition views from the
frozen database itself and ran ``make eco-top-run`` on the rebuilt top: the
top's ECO check found no endpoint below target in either mode at ss or ff and
wrote the start database unchanged. ``signoff run signoff/trg_top_eco.toml`` on
that result passed every check that did not need the partition's ECO GDS,
``frozen`` included, and the four that need it stopped on its absence, as they
should in that set-up.

The finish stage of ``eco-sector-8`` ran at commit b1ca994 (8 threads). Moving
the 48 scan enables onto 30 nets of the old tree and routing those nets again
took the router from 1,054 violations to 0 in 13 passes (about 25 minutes), so
no repair round of the last violations was needed: the two shorts of the
route stage went with that reroute. ``check_antennas`` then reported 91 nets.
A diode beside each reported gate pin, with the 91 nets routed again, started
the router at 7,956 violations, most of them where the new diodes stand under
old met1 wires, and it came down slowly (7,956, 3,396, 2,709, 1,769, 1,184,
990, 706, 501, 448, 335, 143 in the first eleven passes, 3 to 8 minutes a
pass). It reached 0 at the fifteenth pass, and the second antenna round put
diodes on 6 more nets, after which the router went 679, 281, 190, 85, 84, 84,
0. The third antenna check was clean, and the stage ended after 125 minutes
(stamped at 23:58):

.. code-block:: text

   cells_before 38511   cells_after 39441   scan_enable_nets 30
   antenna_rounds 2     fix_rounds 0        route_violations 0   antenna_nets 0
   eco_setup_slack_ns 0.908   eco_hold_slack_ns 0.199     (paths through the new nets)
   worst_setup_slack_ns -0.032   worst_hold_slack_ns 0.022 (whole partition, flow SDC)

Run ``signoff-sector-eco-1``: ``signoff run signoff/trg_sector_eco.toml`` on
this database (``--out`` outside the build, 4 jobs) gave SIGNOFF FAIL with 25 checks passed: function
(equiv, rtl, bench on the patched RTL, gate simulation, coverage, mutants),
``frozen`` (outline, pins and their order, placement of every old cell, clock
tree), the goals (1,186 cells added, 367 removed, 0 moved or resized, 19,209
nets rerouted), antennas, LVS, IR drop (0.052%), power (25.5 mW) and hold
(+0.042 ns) passed. Four failed:

.. code-block:: text

   fail drc      m3.6: 953 met3 shapes under 0.24 um2 (via pads of 0.17 um2), all over the core
   fail routing  Min_Area/met3: 953, the same shapes
                 note: no wire has a patch: extract_parasitics drops them, so write the
                 database and the DEF before it
   fail slack    setup func ss -0.234 ns, hot_threshold[4] to u_neighbor/hot[31]; 6 of 7,129 endpoints
   fail electrical slew at ss: 152 pins over, worst eco_1125/Y 3.6 ns (limit 1.5);
                 capacitance at ss: 26 pins, worst u_neighbor/hot[19] Q 177.9 fF (limit 102.5)

Causes, from the reports:

* The finish stage extracted parasitics before it wrote the database, and the
  extraction removed the router's min-area patches. Commit 3560a8c writes the
  database first. This needs the finish stage to run again.
* Every net was routed again, and the wire length grew from 1,113,186 um to
  1,248,674 um (12%). Old nets that the frozen route kept short now detour, as
  the threshold bus: ``hot_threshold[4]``'s input buffer drives 286 fF at
  1.23 ns of slew, against the budgets of the frozen layout, and the comparator
  path to ``hot[31]`` misses by 0.234 ns. Old register outputs that the new
  cones read, such as ``hot[19]``, carry more load than the frozen repair
  sized them for, and some new gates (``eco_1125``) drive longer wires than
  the placement estimate that their repair used. The stage repairs only new
  nets, at placement, so nothing repairs these after routing.

A trial repair on a copy of this database (``eco-repair-trial-1``, not part of
the flow) read the stage's SPEF and ran ``repair_design`` and ``repair_timing
-setup`` with the old cells free to change size. It resized 46 cells and
brought setup on the flow's SDC from -0.032 to +0.080 ns before routing, then
the router stopped at its first pass with DRT-1010 (non-orthogonal wires on
old nets such as ``ringv_out[0]``), twice, also without any extraction in its
own session. The database had been written after the stage's extraction;
that this order also caused those wires is likely, since the finish stage's own
routing read its start database without the error, but it is not proven.
A second trial (``eco-repair-trial-2``) ran the same repair on the route
stage's database, which was written before any extraction, with a SPEF
extracted in a session of its own. The router took that database without
DRT-1010 and went 4,417, 847, 674, 178, 34, 31 in six passes. That database
still had the new scan enables on the port net (setup -2.47 ns on the flow's
SDC); the repair added 154 buffers and resized 125 cells, and setup after
routing read -0.598 ns, so the trial shows that routing after a repair works
from a database written before extraction, not that the repair closes timing.
Whether a post-route repair clears the sign-off's setup and slew failures is
not known yet.

Run ``make-signoff-6``: ``make signoff`` in the clone of ``eco-sector-8``, at
commit 6253cd8, with the frozen stages built there before (8 threads), so
their stamps held and they were not built again. It began while the finish
stage of ``eco-sector-8`` was still running, and was held (stopped) when it
reached the late change's first step, to go on once that stage is stamped.
The frozen levels and every own check passed, with exactly the figures of
``make-signoff-5``:

.. code-block:: text

   step                 status   minutes
   signoff-sector       PASS          12
   signoff-top          PASS          15
   scan-shift-sector    PASS           0
   scan-shift-top       PASS           2
   xcheck               PASS           0
   check-scan-inputs    PASS           0
   check-floorplan      PASS           0
   flat-timing          PASS           8
   check-routed         PASS           0
   check-ir-split       PASS           0

   SIGNOFF PASS trg_sector: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS trg_top: 31 passed; not applicable: frozen, rebuilt, faults
   trg_sector  setup +0.108 ns, hold +0.039 ns
   trg_top     setup +0.516 ns, hold +0.080 ns, 176.9 mW
   flat        func ss setup +0.401 ns, ff hold +0.086 ns, skew 0.209 ns at ss

The late change's steps then ran on the stamped stages of ``eco-sector-8``
(the run was released at 23:58, when the finish stage was stamped):

.. code-block:: text

   step                 status   minutes
   eco-sector           PASS          29
   eco-sector-abstract  PASS           0
   eco-top              PASS           3
   signoff-sector-eco   FAIL          13
   signoff-top-eco      FAIL          25
   scan-sector-eco      PASS           0
   scan-top-eco         PASS           3
   xcheck-eco           PASS           0
   flat-timing-eco      PASS          10
   check-routed-eco     PASS           0
   check-ir-split-eco   PASS           0
   2 steps did not pass

``eco-sector`` spent its 29 minutes waiting while held, and did nothing once
released. The partition's sign-off repeated ``signoff-sector-eco-1``. The top,
with the four copies of the changed partition and no repair (its ECO check
found no endpoint below target), gave SIGNOFF FAIL with 27 checks passed:
setup +0.550 ns, hold +0.080 ns, 179.0 mW, IR 0.048%, and 0 cells added,
removed, resized or moved. It failed on:

.. code-block:: text

   fail macros   lef/trg_sector: 7 differences from the LEF that the layout was made with:
                 the obstructions on nwell, pwell, li1, met1, met2 and 2 more
   fail drc      m3.6: the partition's 953 met3 shapes, seen in each copy
   error lvs     inside/trg_sector: nothing shows that this macro is clean (its sign-off failed)
   fail levels   trg_sector: build/signoff/trg_sector_eco/report.json says FAIL
   error record  runs/signoff.csv has no row for trg_top_eco

The top keeps the frozen partition master in its database, and the stage only
compares pins and antenna areas with the new LEF; the new obstructions need to
go into the top's database too. The record row waits for a passing run.
Flat timing across both levels passed with the changed partitions, and the IR
split, scan shift of every chain, the four-state check and the routed-layout
check passed on them:

.. code-block:: text

   mode   corner           setup     hold  setup across  hold across  unannotated      skew  result
   func   ss_100C_1v60     0.345    0.284         0.586        1.725            0     0.209  PASS
   func   ff_n40C_1v95     4.080    0.076         4.080        0.506            0     0.073  PASS
   shift  ss_100C_1v60     1.280    0.284         1.280        1.725            0     0.209  PASS
   shift  ff_n40C_1v95     6.950    0.076         6.950        0.506            0     0.073  PASS
   ir_VDD  top 0.0439 % + partition 0.0297 % = 0.0736 %
   ir_VSS  top 0.0478 % + partition 0.0520 % = 0.0998 %
   scan    8 chains, 2801 shift cycles, PASS

The flat run times the paths into the partitions from their real drivers in
the top, not against the port budgets, and its worst setup is +0.345 ns. The
partition's own sign-off times ``hot_threshold`` against its port budget (the
input at 7.0 ns of the 12.5 ns cycle), where the threshold path misses by
0.234 ns; the budget is the one that the partition must meet.


Repair after routing, and the changed partition's master at the top
===================================================================

Two changes followed ``make-signoff-6``.

The finish stage now repairs the partition after the scan-enable move, before
the antenna step (commits 50eb7fb to 20739f2). Each round writes the database,
extracts it at ss and ff in sessions of their own (the kit's OpenRCX rules for
the maximum and minimum corners, cut resistances from the platform), reads both
SPEF files back, and runs ``repair_design`` with 20% slew and capacitance margins
and ``repair_timing -setup`` with 0.1 ns of margin. The clock nets are held, and
the new and added cells are legalized with every old cell locked. Two faults
shaped this, both seen on trial copies of the route stage's database:

* With every old cell held by ``dont_touch``, ``repair_design`` stopped with
  RSZ-3006 on ``net1152``, an old buffer driving one old flop: it will not put
  a buffer in front of a held load. Holding only the old cells that did not
  fit stopped ``repair_timing`` the same way, at a held scan-enable pin
  (ODB-1211). No old cell is held now.
* An old cell that repair sizes up keeps its place, and in the first trial 85
  of 127 no longer fitted between their old neighbours. Such a cell now takes
  the largest size of its kind that fits in its row, or its old master, and an
  old driver that kept its master after ``repair_design`` gets a ``buf_4`` on
  its output net instead.

Sign-off's ``[frozen]`` check passes a sized old cell that keeps its place: a
copy of ``eco-sector-8`` with one old buffer and one old flop sized up gave
``frozen`` PASS and only the goal ``cells_resized`` over its bound.

Run ``eco-sector-9``: the finish stage at commit 20739f2 (8 threads) in the
clone of ``eco-sector-8``, whose route stage stamp held. The scan-enable move
repeated ``eco-sector-8`` (1,054 violations to 0 in 13 passes, 46 minutes).
The repair rounds, with the flow's SDC, which leaves ``scan_en`` free:

.. code-block:: text

   round  extracted setup  slew  cap  nets routed  router
   0      -0.255 ns        132   25   423          8216 3016 2706 ... 10 1 0, 22 passes, 102 min
   1      -0.230 ns          5    2   7            476 92 115 51 29 29 0, 13 min
   2      +0.034 ns          2    1   (two rounds run, the loop stops)

In round 0 ``repair_design`` sized 118 cells and added 5 buffers, and
``repair_timing`` sized 8. Of the old cells, 39 kept their new size in place,
32 drivers went back to their master and got a ``buf_4``, and 2 went back after
setup repair. Round 1 sized 4 new cells, and one old cell went back to its master.

The antenna step then put diodes on 88 nets (router 7,106, 3,222, 2,665 ... 12,
0 in 17 passes) and on 5 more (859, 451, 416, 374, 339, 95 ...). The stage had
not completed when this record was written, and its result has not been
signed off.

Round 0's extracted setup, -0.255 ns, is within 0.02 ns of sign-off's -0.234
ns on ``eco-sector-8``. Round 0 did not close setup, because
``repair_timing`` did not see the extracted parasitics: ``repair_design``
runs first and the timer then falls back on wire-load estimates (EST-0027),
so ``repair_timing`` started from -0.423 ns and believed it had reached +0.147
ns. Round 1 started from +0.039 ns on the same estimates and sized two cells on
the threshold path, which was enough. Two trials on the database of round 1
(``eco-repair-trial-3``) show the alternatives: ``repair_timing`` alone on the
SPEF read the true -0.230 ns and then crashed (signal 11); after ``global_route
-start_incremental``, ``estimate_parasitics -global_routing`` read -0.074 ns,
and one round with 0.3 ns of margin on those estimates changed 6 cells and
routed to +0.031 ns setup, +0.034 ns hold and no slew or capacitance pin over
its limit after extraction. The database of round 2 still had two pins over
their limits, both on ``eco_632``, a new gate whose output reaches
``supported[18]`` (1.78 ns of slew against 1.5 ns, 0.17 pF against 0.13 pF):
``repair_design`` had sized it on wire-load estimates. Commit b524f2e therefore
repairs on global-route estimates, with 0.3 ns of setup margin and 30% slew and
capacitance margins, and stops a round at 0.05 ns of extracted setup slack.

A trial of that repair (``eco-repair-trial-5``, 6 threads) started from the
database of round 2. Its first round found 38 pins over the wider margins,
sized 33 cells (16 old ones in place), added 7 buffers and 5 more on old
drivers, and routed 168 nets again (1,995, 525, 376, 88, 34, 31, 31, 0). Extraction
then read +0.034 ns of setup, as before, and 0 slew and 0 capacitance pins
over. Its second round stopped with RSZ-0074: the global route of the old net
``window[269]`` reaches 3 of its 4 pins, and a full ``global_route`` before the
estimate did not change that. On placement estimates the same database reads
+0.696 ns, where extraction reads +0.034 ns, so repair finds nothing there.
Commit ff0b277 falls back on placement estimates in that case, so that the
stage goes on; why the route misses a pin is not known yet. The finish has not
run through in this form.

A third trial on a copy of round 0 (``eco-repair-trial-4``) also destroyed the
wires of the 200 nets whose li1 or met1 wires cross a moved or added cell. The
router then went 8,658, 2,365, 2,033, 1,037, 652 in its first five passes,
against 8,216, 3,016, 2,706, 2,002, 1,280, a modest gain; it was stopped there.

The top's database kept the frozen partition master, and ``macros`` failed on
its obstructions. ``top_master.tcl`` now writes the copy of the closed top as
DEF and reads it back into a database built from the changed partition's LEF,
so the four copies take its obstructions, and lists every top net whose wires
reach into the new obstructions beyond the old ones; the ECO stage routes those
nets again. The new LEF's obstructions start at y = 0.01 um instead of 0.155
um, and no top net reaches there. With the old obstructions shrunk by 3 um on
each side, the same step listed 296 nets (the wires onto the partition's pins),
so it does report a crossing. A rehearsal of ``make eco-top-run`` on the
database of ``eco-sector-8`` (``eco-top-rehearsal-9``, 4 threads, 7 minutes)
needed no repair, and ``signoff run --only frozen,macros`` on its result passed
both checks (6 and 15 items).


The late change for the record
==============================

Four changes to the partition's finish preceded the record run (commits
eee8cc0 to 8c6eb94):

* The scan-enable move is a stamped stage of its own (``sector_scan.tcl``,
  writing ``eco_scan_enable.odb``), so that a change to the finish no longer
  routes the scan enables again. Both it and the finish start from
  ``finish_setup.tcl``.
* Each repair round also puts diodes on the nets that broke the antenna rules
  at its start, so that one detailed route serves both. The diodes go in after
  repair, on the net that the gate pin is on by then: with the diodes first,
  the global-route estimate of a net that had lost its wires stopped repair
  with RSZ-0074 (seen on ``net1152`` in a first start of this run, stopped
  after its first round of repair).
* Repair stops once the extracted setup slack is not negative and no pin is
  over a limit, or after a round that changes no cell.
* A clean-up stage (``sector_clean.tcl``) follows the finish, which may now end
  on router violations (FLW-0959) once it has written the fill stage's
  database. It reads extraction again, gives each net over a slew or
  capacitance limit a ``buf_4`` beside its driver (fillers make way and are put
  back, only the buffers move), routes again the nets within 2, 5 and 10 um of
  any router violation that is left, and fails if a violation or an antenna net
  remains.

Run ``eco-sector-10``: the finish and clean-up stages (8 threads) in the clone
of ``eco-sector-8``, whose route stage stamp held. The scan-enable stage was
not run again: its database is the one that ``eco-sector-9`` wrote after its
scan-enable move (``eco_repair_0.odb``, from commit 20739f2, whose scan-enable
commands and set-up are those of ``sector_scan.tcl`` and ``finish_setup.tcl``
line for line; its router ended at 0 violations, so its report is empty), and
its stamp was set by hand. The finish ran at commit 1daec3c, 132 minutes:

.. code-block:: text

   round  extracted setup  slew  cap  change                                       router
   0      -0.255 ns        132   25   repair_design 127 sized, 17 buffers;          8302 3325 2854 1570 993 693 536
                                      repair_timing 13 sized, 1 buffer;             412 346 267 56 2 1 1 0
                                      41 old cells sized in place, 31 old drivers
                                      buffered; diodes on 92 nets; 570 nets routed
   1      -0.073 ns          0    0   RSZ-0074 on net1153 (a round-0 buffer's      1357 638 538 ... 17 17 2, then 2
                                      output), placement estimates, nothing
                                      repaired; diodes on 14 nets; 14 nets routed
   2      -0.076 ns          6    0   (two rounds run, the loop stops)

Both worst paths at rounds 1 and 2 start at ``scan_en``, which the flow's SDC
leaves free; with ``scan_en`` held at 0, as sign-off holds it in the
functional mode, round 1 read +0.024 ns (``hot_threshold[4]`` to
``u_neighbor/hot[31]``). The six slew pins of round 2 were one net,
``count_history[290]``, at 1.51 ns against 1.5 ns. Round 1's route left two
met1 spacing violations between ``u_neighbor/_08170_`` and
``u_neighbor/_08172_`` at the pins of an old ``o21ai_0`` (x = 356.8 um,
y = 450.3 um), among old cells only; three fix rounds and an antenna round
(diodes on 3 nets) left them, with the router at 2 for 25 passes each time.
The finish's last extraction found ``u_neighbor/largest[39]`` (an old
``sdfxtp_1`` driving a new gate, a scan input and a diode of the antenna round)
at 1.86 ns of slew and 0.13 pF against 0.10 pF. The finish ended on FLW-0959
with its database written, the case that ``eco.mk`` now lets pass to the
clean-up stage; its stamp was set by hand after that check, since the run
began before the rule existed.

The clean-up stage (commit 8c6eb94, 10 minutes) buffered ``largest[39]``, and
the router, routing the two nets of the buffer again, went 35, 30, 9, 9, 0 and
cleared the two old violations as well. Extraction then read no pin over a
limit, the antenna check was clean, and no clean-up round was needed. A first
start of the stage stopped (FLW-0978), because ``insert_buffer`` extends the
name it is given; the stage now finds the one cell that it added.

``signoff run signoff/trg_sector_eco.toml`` on that result (6 jobs, its own
output folder) passed every check but ``record``, which had no row of this
level yet: setup +0.057 ns at ss, hold +0.042 ns at ff, 0 router violations,
0 antenna nets, ``frozen`` PASS, 1,236 cells added, 367 removed, 41 resized in
place, 0 moved, 19,018 nets rerouted, IR drop 0.052%, 25.5 mW. The reassembled
top (``make eco-sector-abstract eco-top``, 4 threads) needed no repair: the new
LEF has the frozen one's 396 pins, no top net crosses the new obstructions, and
its check read +0.450 ns setup at ss and +0.049 ns hold at ff in the functional
mode.


Run ``make-signoff-7``: ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8``
in the same clone, started at commit 8c6eb94; commits that touched only a
picture target, comments and run records (through b2de250) were pulled in
while it ran. The frozen levels' stages and the late change's stages were
stamped, so no flow stage ran again. Every step passed, and the frozen levels'
figures in ``runs/signoff.csv`` came out unchanged:

.. code-block:: text

   step                 status   minutes
   signoff-sector       PASS           8
   signoff-top          PASS          15
   scan-shift-sector    PASS           0
   scan-shift-top       PASS           3
   xcheck               PASS           0
   check-scan-inputs    PASS           0
   check-floorplan      PASS           0
   flat-timing          PASS          10
   check-routed         PASS           0
   check-ir-split       PASS           0
   eco-sector           PASS           0
   eco-sector-abstract  PASS           0
   eco-top              PASS           0
   signoff-sector-eco   PASS           9
   signoff-top-eco      PASS          16
   scan-sector-eco      PASS           0
   scan-top-eco         PASS           3
   xcheck-eco           PASS           0
   flat-timing-eco      PASS          10
   check-routed-eco     PASS           0
   check-ir-split-eco   PASS           0
   every step passed

   SIGNOFF PASS trg_sector_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS trg_top_eco: 31 passed; not applicable: rebuilt, faults, record
   trg_sector_eco  setup +0.057 ns, hold +0.042 ns, 25.5 mW
   trg_top_eco     setup +0.548 ns, hold +0.080 ns, 179.1 mW
   flat (ECO)      func ss setup +0.349 ns, ff hold +0.078 ns; across the boundary +0.578 and +0.505 ns
                   skew between partition means 0.209 ns at ss, 0.073 ns at ff
   IR split (ECO)  VDD 0.0439% + 0.0297%, VSS 0.0478% + 0.0520%
   scan (ECO)      partition 4 chains of 891; top 8 chains, 2,801 shift cycles

``signoff run --release`` on the outputs of this run, each level with its own
output folder (5 and 6 jobs), gave:

.. code-block:: text

   SIGNOFF PASS trg_sector_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS trg_top_eco: 32 passed; not applicable: rebuilt, faults

``make handoff`` on the same build wrote both levels' views of the changed
design under ``build/handoff``: for each level GDS, LEF, Liberty at slow,
typical and fast (one session a corner), the netlist and the SPEF of each
corner from sign-off's outputs of ``make-signoff-7`` (netlists with the antenna
diodes), and the SDC of both modes, twelve files a level. The top's Liberty
rests on the SRAMs' typical view, so it is an estimate. The views were not read
back into another tool here.


Hand-off views
==============

``make handoff`` on the databases of ``top-route-4`` and ``sector-route-4``
(commit 2d02980, 52 seconds) wrote both levels' views under ``build/handoff``:
GDS, LEF, Liberty at slow, typical and fast (one session a corner), the netlist
and SPEF of each corner from sign-off's outputs, and the SDC of both modes. The
top's Liberty rests on the SRAMs' typical view, so it is an estimate. The views
themselves were not read back into another tool here.
