=====================================
The late change as an incremental ECO
=====================================

Release 1.0 routed every signal and clock net of the changed partition again
(19,018 nets rerouted), so nothing of the frozen wiring carried over, and its
ECO stages took 4 to 5.5 hours. Release 1.1 set out to keep the frozen wires
and vias of every net whose connections the change does not alter. Three
things were built for that: a patch that touches fewer nets, a placement that
keeps the new cells out of the column that the frozen route had filled, and a
route that holds every other net. The held route did not converge over eight
placements and the route methods below, and routing every signal net of the
smaller patch again did not converge either (sections Route of release 1.1 to
Rounds after a shorter first route). Release 1.1 therefore keeps release 1.0's
patch and ECO stages (section Release 1.1 on release 1.0's ECO stages); the
smaller patch, its placement and the held route stay in the history up to
commit 36c6fec, and the incremental route is an open item.

The runs below started from the frozen partition database of
``make-signoff-7`` (commit 31e8fa3 and on, 8 threads unless a row says 4), and
used working copies between commits 31e8fa3 and df95f65. Their work folders
are not kept.


Patch
=====

In release 1.0 the support was a register of its own (48 ``supported`` flops)
and a third term of the seed in ``trg_classify``. The seed tallies read it, so
the ECO copied their cones (367 old cells removed, 1,236 added), and the new
flops needed clock leaves and scan places. The support now joins the
largest-count register in ``trg_neighbor``, which only the seed reads:
``largest <= none_greater & supported``. The outputs are the same, the
testbench and mutants passed on the patched sources (``signoff run
signoff/trg_sector_eco.toml --only lock,design,bench,coverage,mutants``: 15 of
15 bench items, 2 of 2 mutants), and no flop is added or removed.

The nonzero flags and the support tests are kept nets in the patched RTL
(``(* keep *)``), so synthesis forms each flag once. The cone script
(``flow/eco/cones.py``) maps what drives the kept nets on its own, with every
kept net an output of its cone and an input of the cones that read it, into
789 gates, and names the registers to fold. The ECO puts an ``and2`` in front of
each of the 48 largest-count registers, with the frozen next state on one
input and the support on the other, so the compare logic stays as it was.
Equivalence with the patched netlist is left to sign-off's ``equiv`` check.

The nets with a changed pin are then 1,463: the 560 window-count bits that
gain a load, the 48 old data nets of the folded registers, and the new nets.


Placement
=========

A global route of the changed nets alone, with every other net held (see
Route), showed where they did not fit. Each row is one placement of the same
patch, judged by the total overflow of that route.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - run
     - placement of the new cells
     - overflow of the changed nets
   * - ``eco-held-1``
     - mean place of what each cell connects to, then the legalizer
     - 1,854
   * - ``eco-held-2``
     - as above, then the free sites nearby with the least frozen met1 and
       met2 over them
     - 1,801
   * - ``eco-held-3``
     - as above, with a cost for tiles whose tracks the frozen wires use
       more than 40%
     - 1,165
   * - ``eco-held-4``
     - each cell moved out of crowded tiles after each round of the mean
     - 1,634
   * - ``eco-held-5``
     - cones moved as a whole (gates joined by two-pin nets)
     - 1,140
   * - ``eco-held-6``
     - as ``eco-held-5``, tighter tile limits
     - 1,501
   * - ``eco-held-7``
     - cones kept out of the crowded column, found from the horizontal
       track use of each tile column over the core's height (x = 290 to
       524 um)
     - 1,027
   * - ``eco-held-8``
     - as ``eco-held-7``, each tile taking as many new cells as its
       horizontal tracks have room for
     - 434

The overflow of ``eco-held-1`` lay in a band from x = 250 to 400 um, the
column of the neighborhood sums. Its horizontal tracks are about half used by
frozen wires over the whole height, against a quarter at x = 100 um. Most of
the overflow was on nets inside the new cones, whose gates the legalizer had
put into that column or split across it. Moving single cells out of crowded
tiles (``eco-held-4``) made it worse, because each cone's gates then landed on
both sides of the column. With whole cones kept beside the column, the new
cells packed along its west edge (``eco-held-7``), whose tracks were nearly as
full. Giving each tile a share of new cells by its free tracks spread them
out, at a mean of 29.7 um from the first place and 131 um at most, and left
434. That is the placement of ``flow/eco/place_change.py``. The support tests
then sit west of the column, the flags of the foreign terms east of it, and
only the 48 support nets and the window-count bits that gain a load enter it.


Route
=====

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - run
     - method
     - detailed route
   * - ``eco-held-9``
     - incremental global route, guides of every net kept in the database
     - track assignment of every net (191,723 wires), 16,979 violations at
       30% of the first pass; a full route again, stopped
   * - ``eco-held-10``
     - incremental global route with its congestion loop (5,347 more nets
       lost their wires), guides of routed nets removed
     - 17,503 at 30% of the first pass, stopped
   * - ``eco-held-11``
     - incremental global route with ``-allow_congestion`` (overflow 2,507),
       guides of routed nets removed
     - 23,724 after the first pass, stopped
   * - ``eco-held-12``
     - every routed net made special, with its shapes as special wires, for
       both routers
     - 20,882 after the first pass, then a crash (signal 11 in
       ``io::Writer::updateDbAccessPoints``)
   * - ``eco-held-13``
     - as ``eco-held-12`` on the placement of ``eco-held-3``
     - 14,919, 11,030, 10,159, 7,778, 6,971, stopped
   * - ``eco-held-14``
     - as ``eco-held-12`` on the placement of ``eco-held-8``
     - 10,427, 6,412, 6,065, 3,070, 2,257, 2,038, 1,764, 1,664, 1,577, then
       the same crash
   * - ``eco-held-15``
     - routed nets special for the global route only, then ordinary nets
       without guides for the detailed route, placement of ``eco-held-8``
     - 15,021, 4,956, 4,368, 2,580 in four passes; every held net's wires
       unchanged, no crash
   * - ``eco-sector-11``
     - the stage as committed (a2ae2b0), whole, on the development build
     - 15,021, 4,956, 4,368, 2,580, 2,010, 1,784, 1,578, 1,419, 1,361, 1,326
       in ten passes, stopped there before its release rounds
   * - ``eco-held-16``
     - as ``eco-sector-11``, with met1 over a site weighed 150 um a unit of
       cover in placement
     - 14,542, 4,986, 4,158, 2,817, 2,105 in five passes, stopped
   * - ``eco-held-17``
     - as ``eco-held-16``, with guides over each rerouted net's frozen path
       added to the global router's
     - 13,749, 4,840, 4,269 in three passes, stopped

The detailed router reroutes every net that has guides, and moves neighbours of
any ordinary net, so the frozen guides have to go. An incremental global route
either rips up thousands of untouched nets to clear its overflow
(``eco-held-10``) or leaves the changed nets' guides overflowing
(``eco-held-11``), because it counts the frozen wires as used tracks while the
changed nets' new cones sat in the full column. Holding the frozen wires as
special wires gives both routers the real picture, and the global route of
the changed nets alone then judges a placement in about a minute. The detailed
router's write-back of access points crashed on the special nets, so the held
route (``flow/eco/held_route.py``) makes them special for the global route
only. For the detailed route they are ordinary nets with their wires and no
guides, which the detailed router leaves as they are; the script compares
every held net's shapes before and after and stops if one changed. A route
ends with the violations that the router could not clear around the held
wires; their signal nets, held ones included, lose their wires and are routed
in the next round, while clock nets stay held.

The violations that stay are met1 and met2 shorts and spacing faults inside
the column of the neighborhood sums, between the window-count bits that gain a
load and the frozen nets there (in ``eco-held-15``, 518 of them name a
``window`` bit and 172 a ``foreign`` bit). Those bits lose their frozen wires,
and their new routes must reach the same sum and compare inputs through
tracks that the held wires fill. Weighing met1 more in placement
(``eco-held-16``) and guiding the bits over their frozen paths
(``eco-held-17``) changed the first passes by 3 to 5% and were not kept.


make signoff from an empty cache
================================

Run ``make-signoff-8``: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
with an empty ``build/``, started at commit a2ae2b0 with two lanes and 8
threads a flow session. It was fast-forwarded to 18f8684 while the partition's
ECO route ran, before its finish, which would have crashed on the fanout count
(found on a copy of ``eco-held-15``'s database). The commits between change
only the finish script, the make target of the top's picture and documents. Development runs shared the machine during the
first hour. No stamp was set by hand.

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
   top-place            PASS           6
   top-cts              PASS           2
   top-route            PASS          35
   top-final            PASS           1
   signoff-sector       PASS          11
   signoff-top          PASS          15
   scan-shift-sector    PASS           0
   scan-shift-top       PASS           1
   xcheck               PASS           0
   check-scan-inputs    PASS           0
   check-floorplan      PASS           0
   flat-timing          PASS           8
   check-routed         PASS           0
   check-ir-split       PASS           0
   eco-sector           FAIL          85
   eco-sector-abstract  NOT-RUN        -
   eco-top              NOT-RUN        -
   signoff-sector-eco   NOT-RUN        -
   signoff-top-eco      NOT-RUN        -
   scan-sector-eco      NOT-RUN        -
   scan-top-eco         NOT-RUN        -
   xcheck-eco           NOT-RUN        -
   flat-timing-eco      NOT-RUN        -
   check-routed-eco     NOT-RUN        -
   check-ir-split-eco   NOT-RUN        -
   11 steps did not pass
   wall time 141 minutes with 2 lanes

The frozen levels gave SIGNOFF PASS at ``trg_sector`` (28 checks; the record
check is not applicable with ``--record``) and ``trg_top`` (30), with the
figures of ``make-signoff-7``: partition setup +0.108 ns and hold +0.039 ns,
top +0.516 ns and +0.080 ns, 24.98 mW and 176.91 mW. Flat timing gave +0.401 ns
setup and +0.086 ns hold (func, ss and ff). Every own check of the frozen
design passed. Their steps took 141 minutes of wall time with the ECO in the
second lane.

The ECO's route stage repeated ``eco-sector-11`` exactly: 789 gates mapped, 3 on
spares, 16 repair buffers, 1,463 nets with a changed pin, 434 overflow in the
held global route, then 15,021 to 1,166 violations on 639 nets in eleven passes
(about 65 minutes with the global route and pin access; the last two passes
took 9 and 18 minutes). The next round
released the 607 signal nets that those violations named, frozen nets among
them. Their global route had 507 overflow, and the detailed route went 12,400,
4,192, 3,753, 2,689, 2,321, 2,171 on 908 nets, worse than the round before.
The stage was stopped there after 85 minutes, so the steps after it did not
run.

A last trial (``eco-held-18``, a working copy of the stage at 526c1d3) kept the
frozen wires of the 560 bits and routed only a branch from each bit's new pins
to its nearest old pin, on a net of its own that was to be merged after the
route. The held global route's overflow fell to 364, but the detailed route
ended its nine passes at 4,778 violations on 1,984 nets: 2,145 between a branch
and its own bit, where the branch reaches the old pin past the bit's wires,
and 2,633 others, against 1,361 for the committed stage after as many passes.
It was not kept.

So the held route does not place the change. Releasing nets beside the
violations widens the problem instead of closing it, because each released
net in the column meets the same held wires. The cause is the 560
window-count bits: each gains one load outside the column, but loses its
frozen wires inside it, where its route must reach the same sum and compare
inputs. Keeping those wires and routing a branch to the nearest old pin did
not help either. The next attempt should tap the bits on nets that do not
enter the column, or let the router move the column's own nets within a
bounded window around the change.


Route of release 1.1
====================

Eight placements and the routes above of the changed nets alone left the held
route unconverged, so the stage now routes every signal net again
(``ECO_REROUTE = all`` in ``flow/eco.mk``), as release 1.0 did. What it keeps
from the incremental work: the patch of this record (850 cells added, none
removed, sized or moved, no new flop), the placement beside the column of the
neighborhood sums, and the frozen clock wires, which stay held as in the
changed-nets route. The global route of the signal nets takes the partition's
own layer adjustments and starts from the detailed router's pin access, as the
flow's own global route does. Routing only the changed nets stays selectable
(``ECO_REROUTE = changed``), so the runs above repeat.

The runs below started from the placed change of the development build (the
route stage's ``eco_placed.odb``, the same as ``make-signoff-9``'s) unless a row
says otherwise, with 8 threads (``eco-reroute-2``: 6), while ``make-signoff-9``
shared the machine. Their work folders are not kept.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - run
     - method
     - detailed route
   * - ``eco-reroute-1``
     - every signal net routed again, clock wires held, the partition's layer
       adjustments (global route overflow 58)
     - 24,805, 13,586, 10,863, 6,428, 3,976, 2,668, 1,580, 1,247, 1,037, 835,
       586 in eleven passes (about 90 minutes), stopped
   * - ``eco-reroute-2``
     - as ``eco-reroute-1``, with each unchanged net's frozen guides given
       back and the changed nets' guides from the held global route
     - 27,239 after the first pass, stopped
   * - ``eco-reroute-3``
     - as ``eco-reroute-1``, with pin access before the global route (overflow
       56), the stage at 0fad30a
     - 24,075 after the first pass, the same as ``make-signoff-9``, stopped
   * - ``eco-reroute-4``
     - as ``eco-reroute-3``, with the clock nets routed again too (overflow 48)
     - 24,889 after the first pass, stopped
   * - ``eco-reroute-5``
     - the frozen partition without the change (``6_final.odb``, fill
       removed) through the same route as ``eco-reroute-3``: global route
       1,467,305 um, no overflow
     - 16,731 after the first pass, stopped
   * - ``eco-reroute-6``
     - the change at the mean places of its connections, without the
       placement script, then the global route of ``eco-reroute-3``:
       1,654,640 um, overflow 11
     - not run
   * - ``eco-reroute-7``
     - each new cell at the mean place of the drivers of its inputs, so that
       each nonzero flag forms beside its window register: 1,716,968 um,
       overflow 198; pin access crashed first (signal 11 in
       ``io::Writer::updateDbAccessPoints``) with the clock nets special, and
       ran once it came before them
     - not run

The frozen partition's own route, from the same flow on the frozen placement,
went 18,266, 10,797, 10,393, 3,654, 1,619, 596 and reached 0 at the
sixteenth pass in 51 minutes (``make-signoff-9``, ``sector-route``). Every
route of the changed partition, release 1.0's included (24,944 after its first
pass with the change spread over the whole core), starts about a third above
that and converges more slowly; in ``make-signoff-9`` it stayed level at about
175. The frozen guides, pin access and
the clock wires do not explain it: the frozen partition through the same
route script starts at 16,731 (``eco-reroute-5``). The change itself does.
Its global route is 1,689,023 um long, 221,718 um (15%) more than the frozen
partition's 1,467,305 um through the same route, from about 850 new nets and
the 560 window-count bits that gain a load, about 260 um for each new net.
Placing the new cells at the mean places of their connections instead
(``eco-reroute-6``) still left 1,654,640 um, and forming each nonzero flag beside
its window register (``eco-reroute-7``) made it longer, 1,716,968 um. Over
these three placements the length looks to lie in the change's function
rather than in its placement: the support
of each patch reads the flags of its neighbors, whose window registers lie
across the partition, and only the column of the neighborhood sums already
gathers those counts in one place. The next attempt should take the flags from
the count bits where the sums already gather them, inside the column, which
brings back the held route's problem of free tracks there.

The stage now computes pin access before it makes the held nets special,
since ``eco-reroute-7`` showed that the pin access's write-back crashes on
them, as the detailed router's did in ``eco-held-12``.

make signoff of release 1.1
===========================

Run ``make-signoff-9``: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone with an empty ``build/``, started at commit 6e18b97 with two lanes and 8
threads a flow session. It was fast-forwarded to cd33dd2 and then 0fad30a
before its ECO stages started; the commits between change only the ECO's
finish (the shift-mode check), the route's pass limit and pin access before
its global route. No
stamp was set by hand. Development runs (``eco-reroute-1`` to ``-7``) and a CI
run shared the machine.

.. code-block:: text

   step                 status   minutes
   sector-synth         PASS           0
   sector-floorplan     PASS           1
   sector-place         PASS           3
   sector-cts           PASS           1
   sector-route         PASS          61
   sector-final         PASS           1
   sector-abstract      PASS           0
   top-synth            PASS           0
   top-floorplan        PASS           0
   top-place            PASS           6
   top-cts              PASS           1
   top-route            PASS          37
   top-final            PASS           1
   signoff-sector       PASS          11
   signoff-top          PASS          17
   scan-shift-sector    PASS           0
   scan-shift-top       PASS           3
   xcheck               PASS           0
   check-scan-inputs    PASS           0
   check-floorplan      PASS           0
   flat-timing          PASS          10
   check-routed         PASS           0
   check-ir-split       PASS           0
   eco-sector           FAIL         185
   eco-sector-abstract  NOT-RUN        -
   eco-top              NOT-RUN        -
   signoff-sector-eco   NOT-RUN        -
   signoff-top-eco      NOT-RUN        -
   scan-sector-eco      NOT-RUN        -
   scan-top-eco         NOT-RUN        -
   xcheck-eco           NOT-RUN        -
   flat-timing-eco      NOT-RUN        -
   check-routed-eco     NOT-RUN        -
   check-ir-split-eco   NOT-RUN        -
   11 steps did not pass
   wall time 256 minutes with 2 lanes

The frozen levels gave SIGNOFF PASS at ``trg_sector`` (28 checks passed, 6 not
applicable) and ``trg_top`` (30 passed, 4 not applicable) with the
figures of ``make-signoff-7`` and ``make-signoff-8``: partition setup +0.108 ns
and hold +0.039 ns, top +0.516 ns and +0.080 ns, 24.98 mW and 176.91 mW. Flat
timing gave +0.401 ns setup and +0.086 ns hold (func, ss and ff). Every own
check of the frozen design passed.

The partition's ECO placed the change as in ``make-signoff-8`` and routed
every signal net again: global route 1,689,023 um with 56 overflow, then the
detailed route went 24,075, 16,270, 14,904, 7,385, 4,256, 2,970, 1,924,
1,546, 1,139, 920, 587, 411, 264, 223, 194, 176, 171, 246, 187, 176 and 175 in
21 passes, level at about 175 over the last six. The run was stopped there
after 185 minutes of the stage, at the end of the time for this record, so the
steps after it did not run. The frozen levels' steps had ended after about 165
minutes of the 256.

Before and after, as far as 1.1 got:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - figure
     - release 1.0 (``make-signoff-7``)
     - 1.1, changed nets only (``make-signoff-8``)
     - 1.1, every signal net (``make-signoff-9``)
   * - cells added
     - 1,236
     - 850 (786 gates, 48 AND gates, 16 buffers)
     - 850, the same
   * - cells removed
     - 367
     - 0
     - 0
   * - old cells resized or moved
     - 41 resized, 0 moved
     - 0, 0
     - 0, 0
   * - new flops
     - 48
     - 0
     - 0
   * - nets rerouted
     - 19,018
     - 1,463 with a changed pin, 607 more released; not routed clean
     - 31,709 routed (every signal net); not routed clean
   * - ECO stage time, 8 threads
     - 4 to 5.5 hours
     - route stage stopped after 85 minutes
     - route stage stopped after 185 minutes
   * - setup, hold (partition, top)
     - +0.057, +0.042; +0.548, +0.080 ns
     - not reached
     - not reached
   * - power (top)
     - 179.1 mW
     - not reached
     - not reached
   * - routed utilization (partition)
     - 62.2%
     - not reached
     - not reached
   * - make signoff, wall time
     - split over two clones (about 2.7 and 4.1 hours)
     - 141 minutes for the frozen levels, ECO stopped
     - 256 minutes with two lanes, ECO route stopped; the frozen levels' steps ended after about 165


Clock wires over new cells
==========================

The violations at which ``make-signoff-9``'s route stayed level were all on
met1: 112 shorts and 63 spacing violations at the 20th pass. A count on its
placed change (``eco_placed.odb``, read in OpenROAD's Python) found that 94 of
the 850 new cells sit under a met1 wire of a frozen clock net: the frozen route
had run those wires across sites that were empty then, and the held route may
not move them. Since f0ef2e0 the route stage routes again each clock net with a
met1 shape over a new cell (39 of the 357 clock nets), with the signal nets;
the other 318 stay held. The new cells are those missing from the frozen
database's cell list; a missing list, or one with more than 1% of its cells
absent from the database, stops the stage, and both were seen to stop it once.
The router now also writes its violations every five passes.

Run ``eco-reroute-8`` (a working copy at f0ef2e0, 6 threads, from
``make-signoff-9``'s ``eco_placed.odb``) and the route of ``make-signoff-10``
(8 threads) gave the same counts pass for pass, so the detailed route repeated
across the two thread counts here. Global route 1,702,402 um with overflow 55.

.. code-block:: text

   pass              0      1      2     3     4     5     6     7     8    9   10   11   12   13
   f0ef2e0      21,483 13,791 11,241 6,668 4,074 2,852 1,999 1,296 1,120 1,012 551  293  263  176
   make-signoff-9 24,075 16,270 14,904 7,385 4,256 2,970 1,924 1,546 1,139  920 587  411  264  223

The first passes came down faster, and the 14th pass reached 176, where
``make-signoff-9`` had been after its 16th. Of the
551 violations written at the tenth pass, 72 lay within 4 um of a new cell and
12 named a clock net. The most lay in the old logic at x = 250 to 400 um,
between the new cells (x = 175 to 300 um for most of them) and the column of
the neighborhood sums (x = 368 to 460 um): the new nets cross there on met1
and met2 through tracks that the frozen route filled. Some of the twelve were
between a held clock wire and its own cell, a supply rail or nothing else
(``trig_clk`` at the W edge, ``u_sector_in/code_clk`` against its clock gate),
which no router pass can mend while the wire is held. Since 23117b4 a round's
violations release their clock nets too, and a net name in the report that the
database lacks stops the stage.


make signoff at f0ef2e0
=======================

Run ``make-signoff-10``: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone at commit f0ef2e0 with an empty ``build/``, two lanes and 8 threads a flow
session, with no stamp set by hand. ``eco-reroute-8`` shared the machine for
its first 66 minutes (6 threads).

.. code-block:: text

   step                 status   minutes
   sector-synth         PASS           0
   sector-floorplan     PASS           1
   sector-place         PASS           3
   sector-cts           PASS           1
   sector-route         PASS          56
   sector-final         PASS           1
   sector-abstract      PASS           0
   top-synth            PASS           0
   top-floorplan        PASS           0
   top-place            PASS           4
   top-cts              PASS           1
   top-route            PASS          30
   top-final            PASS           1
   signoff-sector       PASS           8
   signoff-top          PASS          13
   scan-shift-sector    PASS           0
   scan-shift-top       PASS           2
   xcheck               PASS           0
   check-scan-inputs    PASS           0
   check-floorplan      PASS           0
   flat-timing          PASS           8
   check-routed         PASS           0
   check-ir-split       PASS           0
   eco-sector           FAIL         117
   eco-sector-abstract  NOT-RUN        -
   eco-top              NOT-RUN        -
   signoff-sector-eco   NOT-RUN        -
   signoff-top-eco      NOT-RUN        -
   scan-sector-eco      NOT-RUN        -
   scan-top-eco         NOT-RUN        -
   xcheck-eco           NOT-RUN        -
   flat-timing-eco      NOT-RUN        -
   check-routed-eco     NOT-RUN        -
   check-ir-split-eco   NOT-RUN        -
   11 steps did not pass
   wall time 183 minutes with 2 lanes

The frozen levels gave SIGNOFF PASS at ``trg_sector`` (28 checks passed, 6 not
applicable) and ``trg_top`` (30 passed, 4 not applicable) with the figures of
the three runs before it: partition setup +0.108 ns and hold +0.039 ns, top
+0.516 ns and +0.080 ns, 24.98 mW and 176.91 mW. Flat timing gave +0.401 ns
setup and +0.086 ns hold, the IR split 0.0735% (VDD) and 0.0996% (VSS) of the
supply, and every scan chain of both levels shifted. The frozen levels' steps
ended 137 minutes after the start, with the ECO route beside them from minute
66.

The ECO route went as in section Clock wires over new cells. It was stopped
in its 15th pass, 117 minutes into the stage, at 176 violations: the 11th to
14th passes had taken 11, 12, 16 and 8 minutes, and the 25 passes of its first
round would not have ended within the time for this record. The steps after it
did not run.


Rounds after a shorter first route
==================================

Run ``eco-reroute-9`` (a working copy at 23117b4, 14 threads, from
``make-signoff-10``'s ``eco_placed.odb``) ended the first round after 14
passes (``ECO_ROUTE_ITERATIONS = 13``) and let the held rounds clean up: each
round releases the nets of the violations left, clock nets included, routes
them from a global route of their own with every other net held, and runs
seven detailed passes. The first round repeated ``make-signoff-10``'s counts
and ended at 176 violations on 77 nets (about 115 minutes). Then:

.. code-block:: text

   round  nets routed  detailed passes                          left
   1      76           1,389   453   413  278  228  209  169     169 on 81 nets
   2      81           1,662   555   453  242  144  114  102     102 on 45 nets
   3      44             895   293   305  169  101   80   61      61 on 30 nets

Rounds 4 and 5 left 64 violations on 45 nets and 70 on 48, so the rounds
stayed level at about 65 and the stage ended at its six rounds with
violations left. Each round took about six to eight minutes. The default stays at 25 passes for the first round.


Release 1.1 on release 1.0's ECO stages
=======================================

Commit 5afbe3e takes back release 1.0's patch and ECO stages (``eco/rtl.patch``,
``flow/eco.mk`` and the scripts of ``flow/eco``, and the ``nets_rerouted`` goal
of ``signoff/trg_sector_eco.toml``), so that ``make signoff`` can sign off the
ECO levels again. The stage hashes of the partition's ECO (route
``48029971d6e45faf``, scan ``0de884ea9283395e``, finish ``13891b5ad03d33d9``,
sector ``2e94a387581d4aca``) and of ``eco-top`` (``c47740d3751b4c11``) are those
of release 1.0. What release 1.1 keeps of the work above is ``make signoff`` in
two lanes and the reassembled top's picture drawn from its merged GDS.

Run ``make-signoff-11`` (``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone at 5afbe3e, empty ``build/``, two lanes, 8 threads a flow session,
started at 14:56) passed every step of the frozen levels with the figures
below, and its ECO route and scan-enable stages repeated release 1.0's pass for
pass (route 134 minutes, 24,944 ... 2 violations after 26 passes; scan-enable
move 37 minutes, 1,054 to 0 in 13 passes). It was stopped at 20:02 with every
process on the machine, in the finish's second repair round, so it recorded no
ECO sign-off.

Run ``make-signoff-12`` is the clean record of release 1.1: ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=6`` in a fresh clone at commit 680928d
with an empty ``build/`` (a link to an empty folder), two lanes, 8 threads a
flow session, 6 jobs a sign-off run, no stamp set by hand, started at 20:19. A
script ran ``signoff run --release`` at each ECO level (4 and 6 jobs, each in
its own output folder) as soon as that level's sign-off step had passed, and
``make handoff`` after ``make signoff``. Commits after 5afbe3e touch only
documents and records, so its stage hashes are 1.0's. The step table, in the
order of ``flow/release.mk``:

.. code-block:: text

   step                 status   minutes
   sector-synth         PASS           0
   sector-floorplan     PASS           1
   sector-place         PASS           3
   sector-cts           PASS           1
   sector-route         PASS          52
   sector-final         PASS           1
   sector-abstract      PASS           0
   top-synth            PASS           0
   top-floorplan        PASS           0
   top-place            PASS           4
   top-cts              PASS           1
   top-route            PASS          30
   top-final            PASS           1
   signoff-sector       PASS           7
   signoff-top          PASS          10
   scan-shift-sector    PASS           0
   scan-shift-top       PASS           2
   xcheck               PASS           0
   check-scan-inputs    PASS           0
   check-floorplan      PASS           0
   flat-timing          PASS           6
   check-routed         PASS           0
   check-ir-split       PASS           0
   eco-sector           PASS         227
   eco-sector-abstract  PASS           0
   eco-top              PASS           2
   signoff-sector-eco   PASS           7
   signoff-top-eco      PASS          10
   scan-sector-eco      PASS           0
   scan-top-eco         PASS           1
   xcheck-eco           PASS           0
   flat-timing-eco      PASS           6
   check-routed-eco     PASS           0
   check-ir-split-eco   PASS           0
   every step passed
   wall time 312 minutes with 2 lanes

The frozen levels' steps ended at 22:24, 125 minutes after the start;
``eco-sector`` began at 21:20, after ``sector-final``, beside the frozen top's
flow. Its stages, from the file times of their logs:

.. code-block:: text

   synthesis and cones                   21:20 to 21:22
   route (placement, full detailed route) 21:22 to 23:10   108 minutes
   scan-enable move                      23:10 to 23:37    27 minutes
   finish (repair, antennas, fill)       23:37 to 00:59    82 minutes
   clean-up                              00:59 to 01:07     8 minutes
   final report and GDS                  01:07 to 01:08     1 minute

Every count of the stages repeated release 1.0's: the route's 24,944, 15,729,
14,447, 7,738 ... 2 violations in 26 passes (48 registers added, 15 rewired,
1,126 gates added, 378 removed, 8 spares used, 20 repair buffers, chains of
891 flops); the scan-enable move's 1,054 to 0; the finish's round 0 (setup
-0.255 ns, 41 old cells sized, 31 old drivers buffered, diodes on 92 nets, 570
nets routed again), round 1 (-0.073 ns, RSZ-0074, placement estimates), three
fix rounds left at 2 violations and FLW-0959 as in ``eco-sector-10``; the
clean-up's one buffer, which routed clean. The report reads a design area of
262,090 um2, 62.2% of the core. The route stage ran 26 minutes shorter than in
``make-signoff-11``, where a CI run and ``eco-finish-trial-1`` shared the
machine.

The ECO levels' steps and the runs after them gave:

.. code-block:: text

   SIGNOFF PASS trg_sector_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS trg_top_eco: 31 passed; not applicable: rebuilt, faults, record
   trg_sector_eco  setup +0.057 ns, hold +0.042 ns, 25.5 mW; frozen PASS: 1,236 added,
                   367 removed, 41 resized, 0 moved, 19,018 nets rerouted
   trg_top_eco     setup +0.548 ns, hold +0.080 ns, 179.05 mW
   flat (ECO)      func ss setup +0.349 ns, ff hold +0.078 ns; across the boundary +0.578 and +0.505 ns
   IR split (ECO)  VDD 0.0439% + 0.0297%, VSS 0.0478% + 0.0520%
   --release       trg_sector_eco PASS, 30 passed (01:16 to 01:25)
                   trg_top_eco PASS, 32 passed (01:26 to 01:35)
   make handoff    rc 0, hand-off of the changed design (01:32 to 01:33)

``make signoff`` ended at 01:32, 312 minutes after the start; the last of the
runs after it at 01:35. Every figure equals release 1.0's.

Before and after. Release 1.1's design is release 1.0's, rebuilt from an empty
cache by one ``make signoff``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - release 1.0 (``make-signoff-7``)
     - release 1.1 (``make-signoff-12``)
   * - cells added, removed, resized
     - 1,236, 367, 41 (0 moved)
     - 1,236, 367, 41 (0 moved)
   * - nets rerouted
     - 19,018
     - 19,018
   * - ECO stage time, 8 threads
     - 4 to 5.5 hours (rebuild at release: about 4.1)
     - 227 minutes (route 108, scan-enable 27, finish 82, clean-up 8)
   * - setup, hold (partition; top)
     - +0.057, +0.042; +0.548, +0.080 ns
     - +0.057, +0.042; +0.548, +0.080 ns
   * - power (partition; top)
     - 25.5 mW; 179.1 mW
     - 25.5 mW; 179.05 mW
   * - routed utilization (partition)
     - 62.2%
     - 62.2% (262,090 um2)
   * - make signoff
     - on stamped stages; rebuild split over two clones (about 2.7 and 4.1 hours)
     - one clone, empty cache, two lanes: 312 minutes, every step passed
   * - --release, handoff
     - PASS (30, 32)
     - PASS (30, 32), make handoff rc 0

Run ``eco-finish-trial-2`` took ``eco-finish-trial-1`` (a working copy at
6661e5e, 6 threads, finish timed with sign-off's functional constraints, where
scan_en and test_mode are held at 0) again from ``make-signoff-11``'s
scan-enable database, beside ``make-signoff-12``'s ECO lane, to its end. Round 0
repaired 37 old cells in place and buffered 29 drivers (setup -0.201 ns before
it), round 1 read +0.087 ns with no pin over a limit, so repair stopped there
with no RSZ-0074; three antenna rounds put diodes on 16, 3 and 1 nets and left
0 violations and 0 antenna nets (70 minutes). The clean-up buffered 3 nets in
two electrical rounds (19 minutes). ``signoff run
signoff/trg_sector_eco.toml -j 4`` in its own folder gave SIGNOFF PASS, 30
checks passed (the shift mode's included), setup +0.062 ns, hold +0.042 ns,
25.5 mW. So repair in the functional case analysis met sign-off in both modes
on this database, but it saved no time (89 minutes for the finish and clean-up
at 6 threads, against 90 at 8 for release 1.0's) and it has no top or
``make signoff`` run; release 1.1 keeps 1.0's finish.
