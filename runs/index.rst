====
Runs
====

One row a run that reached a stage. Timing is at ss (1.60 V, 100 C) with 5%
derates and 0.35 ns setup uncertainty, hold at ff (1.95 V, -40 C). The
partition's figures rest on standard cells only. The top's figures rest on the
SRAMs' typical view with a 10% derate, so they are estimates. Utilization counts
cells, taps, tree and repair over the core. Placement and routing repeat exactly
only at one thread count. From run ``sector-route-5`` on every level runs at 8
threads, the count that the Makefile fixes. The earlier runs used 6 to 8, and
``make-signoff-1`` used 4.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - threads
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - ``depth-sweep``
     - 7b032cf
     - not recorded
     - trg_sector
     - synthesis, depths 6 to 10
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 35,176 to 35,880 cells
   * - ``sector-place-1``
     - 9ea6d5d
     - not recorded
     - trg_sector
     - detailed placement
     - +0.64
     - 0
     - -0.22 (ideal clock)
     - n/a
     - n/a
     - 36,363 cells, 55.9%
   * - ``sector-cts-1``
     - 9ea6d5d
     - not recorded
     - trg_sector
     - clock tree and repair
     - +0.36
     - 0
     - +0.05
     - n/a
     - n/a
     - 37,105 cells, 58.7%
   * - ``sector-route-1``
     - 9ea6d5d
     - not recorded
     - trg_sector
     - detailed routing, stopped
     - n/a
     - n/a
     - n/a
     - 0
     - 31,800 after two passes
     - 37,105 cells
   * - ``top-grt-1``
     - 9ea6d5d
     - not recorded
     - trg_top
     - global routing, band B channels 50 um
     - n/a
     - n/a
     - n/a
     - 2,030
     - n/a
     - 13,470 cells
   * - ``top-grt-2``
     - 9ea6d5d
     - not recorded
     - trg_top
     - global routing, band B channels 80 um
     - +0.80
     - 0
     - -0.22
     - 0
     - n/a
     - 13,131 cells
   * - ``sector-route-2``
     - 00d3703
     - not recorded
     - trg_sector
     - detailed routing, antennas, fill, GDS
     - +0.09 (after repair, global-route parasitics)
     - 0
     - > 0
     - 0
     - 0 after 12 passes
     - 29,219 cells after synthesis, 59.4% before diodes
   * - ``signoff-sector-1``
     - 00d3703
     - not recorded
     - trg_sector
     - full sign-off run
     - +0.31
     - 0
     - +0.037
     - n/a
     - 0 (KLayout deck), LVS clean
     - 248,070 um2 of cells, 60.6%
   * - ``sector-route-3``
     - efab0cf
     - not recorded
     - trg_sector
     - detailed routing with a repair round after the diodes, GDS
     - +0.16 (flow's extraction)
     - 0
     - +0.04
     - 0
     - 0
     - 33,199 cells placed, 60.7%
   * - ``signoff-sector-2``
     - efab0cf
     - not recorded
     - trg_sector
     - full sign-off run, SIGNOFF PASS
     - +0.060
     - 0
     - +0.037
     - n/a
     - 0 (KLayout deck), LVS clean
     - 248,486 um2 of cells, 60.7%
   * - ``top-cts-1`` to ``top-cts-5``
     - 63f223f
     - not recorded
     - trg_top
     - clock tree and repair (placement parasitics)
     - +0.60
     - 0
     - +0.10
     - n/a
     - n/a
     - 935 trig_clk and 119 fab_clk registers
   * - ``top-route-1``
     - 63f223f
     - not recorded
     - trg_top
     - global and detailed routing, antennas, GDS
     - +0.10 (global route)
     - 0
     - +0.10 (global route)
     - 0
     - 0
     - 3,287,709 um2 with macros, 66%
   * - ``signoff-top-1``
     - 63f223f
     - not recorded
     - trg_top
     - full sign-off run, SIGNOFF FAIL
     - -0.009
     - n/a
     - -0.352
     - n/a
     - 12 off-grid on met4, LVS clean
     - 136,790 um2 of top cells
   * - ``sector-route-4``, ``signoff-sector-3``
     - 07d7fa1
     - not recorded
     - trg_sector
     - pin diodes, routing, GDS, full sign-off run, SIGNOFF PASS
     - +0.020
     - 0
     - +0.034
     - 0
     - 0 (KLayout deck), LVS clean
     - 249,268 um2 of cells, 60.9%
   * - ``top-route-2``, ``signoff-top-2``
     - 97a5030
     - not recorded
     - trg_top
     - routing, GDS, full sign-off run, SIGNOFF FAIL
     - +0.263
     - 0
     - +0.098
     - 0
     - 0, LVS clean
     - 135,227 um2 of top cells, 66.2% with macros
   * - ``flat-1``
     - 97a5030
     - not recorded
     - both
     - flat timing of both levels, PASS
     - +0.364
     - 0
     - +0.056
     - n/a
     - n/a
     - 0 nets without parasitics
   * - ``top-route-3``, ``top-route-4``, ``signoff-top-4``
     - 9f4940b
     - not recorded
     - trg_top
     - routing, GDS, full sign-off run, SIGNOFF FAIL (antenna, electrical)
     - +0.118
     - 0
     - +0.078
     - 0
     - 0, LVS clean
     - 136,594 um2 of top cells, 66.3% with macros
   * - ``flat-2``
     - 9f4940b
     - not recorded
     - both
     - flat timing of both levels, PASS
     - +0.242
     - 0
     - +0.084
     - n/a
     - n/a
     - 0 nets without parasitics
   * - ``make-signoff-1``
     - 97a5030
     - 4
     - both
     - make signoff from a clean checkout, to GDS at both levels
     - as ``signoff-sector-3`` and ``signoff-top-2``
     - 0
     - same
     - 0
     - 0
     - 21 of 22 steps passed
   * - ``top-strip-1``, ``top-strip-2``
     - 2d02980 with a hook, not kept
     - not recorded
     - trg_top
     - global routing, stopped (RSZ-3006, then GRT-0232 after antenna repair)
     - n/a
     - n/a
     - n/a
     - 0, then congestion at the channel mouth
     - n/a
     - 342 side-strip repeaters
   * - ``sector-route-5``
     - e3c55d3
     - 8
     - trg_sector
     - GDS
     - +0.21 (flow)
     - 0
     - +0.03 (flow)
     - 21, then 0
     - 0
     - 254,612 um2 (60.5%)
   * - ``signoff-sector-4``
     - e3c55d3
     - 8
     - trg_sector
     - sign-off, PASS
     - +0.108
     - 0
     - +0.039
     - 0
     - 0
     - 247,620 um2 of cells
   * - ``top-place-6``, ``top-place-7``, ``top-place-8``
     - 653dc94 (working copy)
     - 8
     - trg_top
     - placement, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,619 repeaters
   * - ``top-route-5``
     - 653dc94
     - 8
     - trg_top
     - GDS
     - +0.16 (flow)
     - 0
     - n/a
     - 0
     - 0
     - 64% design area over core
   * - ``signoff-top-5``
     - 653dc94
     - 8
     - trg_top
     - sign-off, FAIL
     - +0.136
     - 0
     - -0.067
     - 0
     - 0
     - 134,020 um2 of cells
   * - ``make-signoff-2`` (``top-route-8``, ``signoff-top-6``)
     - bd56ba6
     - 8
     - both
     - sign-off, partition PASS, top FAIL
     - +0.108 / -0.893
     - n/a
     - +0.039 / +0.064
     - 0
     - 0
     - 134,730 um2 of top cells
   * - ``top-cts-6``
     - 0146306 (working copy)
     - 4
     - trg_top
     - routed, not signed off, on the partition's tree-stage views
     - n/a
     - n/a
     - n/a
     - 0
     - 0 after 27 passes
     - n/a
   * - ``make-signoff-3``
     - 0146306
     - 8
     - both
     - sign-off, partition PASS, top FAIL
     - +0.108 / -0.027
     - n/a
     - +0.039 / +0.080
     - 0
     - 0
     - 131,984 um2 of top cells
   * - ``route-repair-1``
     - 3a1d365 (working copy)
     - 4
     - trg_top
     - sizing on the routed top, DRT-1010, then routed again from the guides
     - +0.584 (flow)
     - n/a
     - +0.058 (flow)
     - n/a
     - 0
     - n/a
   * - ``make-signoff-4``
     - 3a1d365
     - 8
     - both
     - sign-off, partition PASS, top FAIL on crossings alone
     - +0.108 / +0.516
     - n/a
     - +0.039 / +0.080
     - 0
     - 0
     - 131,984 um2 of top cells
   * - ``make-signoff-5``
     - 051e345
     - 8
     - both
     - sign-off, SIGNOFF PASS at both levels, every own check passes
     - +0.108 / +0.516
     - n/a
     - +0.039 / +0.080
     - 0
     - 0
     - 131,984 um2 of top cells
   * - ``make-signoff-6``
     - 6253cd8
     - 8
     - both, and both ECO levels
     - frozen levels SIGNOFF PASS and every own check; ECO levels SIGNOFF FAIL,
       ECO flat timing, IR split, scan shift and four-state PASS
     - +0.108 / +0.516; ECO -0.234 / +0.550
     - n/a
     - +0.039 / +0.080; ECO +0.042 / +0.080
     - 0
     - frozen 0; ECO 953 met3 minimum area
     - 131,984 um2 of top cells
   * - ``eco-sector-1``
     - 0674dbf
     - 4
     - trg_sector ECO
     - detailed route of the changed nets
     - n/a
     - n/a
     - n/a
     - n/a
     - see make_signoff.rst
     - n/a
   * - ``eco-sector-8``
     - 42b8ac4 (route), b1ca994 (finish)
     - 8
     - trg_sector ECO
     - route stage 26 passes to 2 violations; finish: scan enables rerouted to
       0, antenna round 0 on 91 nets
     - +1.181 through the change (global route)
     - n/a
     - +0.202 through the change (global route)
     - n/a
     - see make_signoff.rst
     - 1,186 cells added, 378 removed
   * - ``eco-rehearsal-8``
     - 42b8ac4 to b1ca994
     - 4
     - trg_sector ECO, trg_top ECO
     - one-pass route, finish, partition sign-off; top ECO on the frozen views
       and its sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,628 (one pass, by intent)
     - n/a
   * - ``signoff-sector-eco-1``
     - b1ca994
     - 4 jobs
     - trg_sector ECO
     - sign-off, SIGNOFF FAIL, 25 checks passed
     - -0.234
     - n/a
     - +0.042
     - n/a
     - 953 met3 minimum area
     - 254,229 um2, 1,186 cells added
   * - ``eco-repair-trial-1``
     - trial script, not committed
     - 8
     - trg_sector ECO
     - repair of the routed change, stopped at routing (DRT-1010)
     - +0.080 (flow SDC, before routing)
     - n/a
     - n/a
     - n/a
     - n/a
     - 46 cells resized
   * - ``eco-repair-trial-2``
     - trial script, not committed
     - 8
     - trg_sector ECO
     - repair of the route stage's database, six router passes
     - -0.598 (flow SDC)
     - n/a
     - n/a
     - n/a
     - 31
     - 154 buffers added, 125 cells resized
   * - ``eco-sector-9``
     - 20739f2 (finish)
     - 8
     - trg_sector ECO
     - finish on ``eco-sector-8``'s route stage: scan enables, two repair
       rounds, antenna round 0 on 88 nets; the stage did not complete
     - +0.034 (flow SDC, extracted, after round 1)
     - n/a
     - n/a
     - n/a
     - 0 after each repair round
     - 37 buffers added, 39 old cells sized in place
   * - ``eco-repair-trial-3``
     - trial script, not committed
     - 6
     - trg_sector ECO
     - one repair round on the database of ``eco-sector-9``'s round 1, on
       global-route estimates with 0.3 ns of margin, routed and extracted
     - +0.031 (flow SDC, extracted)
     - n/a
     - +0.034
     - n/a
     - 0
     - 6 cells changed
   * - ``eco-repair-trial-4``
     - trial script, not committed
     - 8
     - trg_sector ECO
     - round 0 of ``eco-sector-9`` with the wires of 200 crossed nets destroyed,
       stopped after five router passes
     - n/a
     - n/a
     - n/a
     - n/a
     - 652 after five passes
     - n/a
   * - ``eco-repair-trial-5``
     - b524f2e (finish procedures)
     - 6
     - trg_sector ECO
     - repair on global-route estimates from ``eco-sector-9``'s round 2; the
       second round stopped with RSZ-0074
     - +0.034 (flow SDC, extracted, after one round)
     - n/a
     - n/a
     - n/a
     - 0
     - 33 cells sized, 12 buffers added
   * - ``eco-top-rehearsal-9``
     - 447bcf1
     - 4
     - trg_top ECO
     - ``make eco-top-run`` on ``eco-sector-8``'s views with the new master
       step; ``signoff --only frozen,macros`` passed
     - +0.453 (func ss, ECO check)
     - n/a
     - +0.049 (func ff, ECO check)
     - n/a
     - n/a
     - 0 cells changed
   * - ``eco-sector-10``
     - 1daec3c (finish), 8c6eb94 (clean-up)
     - 8
     - trg_sector ECO
     - finish on ``eco-sector-9``'s scan-enable database: two repair rounds,
       fix rounds, one antenna round, fill; clean-up buffered one net and
       cleared the finish's last 2 router violations
     - +0.057 (sign-off, func ss)
     - n/a
     - +0.042 (sign-off, func ff)
     - n/a
     - 0
     - 1,236 cells added, 41 old cells sized in place
   * - ``make-signoff-7``
     - 8c6eb94 to b2de250
     - 8
     - all four levels
     - ``make signoff SIGNOFF_FLAGS=--record`` on stamped stages: SIGNOFF PASS
       at all four levels, every own check passed; ``--release`` PASS at both
       ECO levels; ``make handoff``
     - +0.057 partition, +0.548 top (ECO, sign-off, func ss)
     - n/a
     - +0.042 partition, +0.080 top (ECO, sign-off, func ff)
     - n/a
     - 0
     - 128,999 cells after synthesis
   * - ``eco-sector-11``
     - df95f65
     - 8
     - trg_sector ECO
     - incremental ECO's route stage on the development build: held global
       route (434 overflow), ten passes of the held detailed route, stopped
     - +3.084 (change, placement estimate)
     - n/a
     - +0.488 (change, placement estimate)
     - 434
     - 1,326
     - 850 cells added, none removed
   * - ``make-signoff-8``
     - a2ae2b0 to 18f8684
     - 8
     - all four levels
     - ``make signoff SIGNOFF_FLAGS=--record`` from an empty cache, two lanes:
       frozen levels SIGNOFF PASS with every own check (141 minutes);
       ``eco-sector`` stopped after two held-route rounds (1,166, then 2,171
       violations), ECO levels not run
     - +0.108 partition, +0.516 top (frozen, sign-off, func ss)
     - n/a
     - +0.039 partition, +0.080 top (frozen, sign-off, func ff)
     - 434 (ECO)
     - 2,171 (ECO)
     - 4 x 29,219 + 9,183 cells after synthesis
   * - ``eco-reroute-1``
     - 6e18b97 (working copy)
     - 8
     - trg_sector ECO
     - every signal net routed again on the placed change, clock wires held;
       eleven passes, stopped
     - n/a
     - n/a
     - n/a
     - 58
     - 586
     - 850 cells added, none removed
   * - ``eco-reroute-2``
     - 6e18b97 (working copy)
     - 6
     - trg_sector ECO
     - as ``eco-reroute-1`` with the frozen guides of unchanged nets; first
       pass, stopped
     - n/a
     - n/a
     - n/a
     - 434 (changed nets)
     - 27,239
     - 850 cells added, none removed
   * - ``eco-reroute-3``
     - 0fad30a
     - 8
     - trg_sector ECO
     - the committed route stage (pin access before the global route); first
       pass, stopped
     - n/a
     - n/a
     - n/a
     - 56
     - 24,075
     - 850 cells added, none removed
   * - ``eco-reroute-4``
     - 0fad30a (working copy)
     - 8
     - trg_sector ECO
     - as ``eco-reroute-3`` with the clock nets routed again too; first pass,
       stopped
     - n/a
     - n/a
     - n/a
     - 48
     - 24,889
     - 850 cells added, none removed
   * - ``eco-reroute-5``
     - 0fad30a
     - 8
     - trg_sector
     - the frozen partition without the change through the ECO's route of
       every signal net; first pass, stopped
     - n/a
     - n/a
     - n/a
     - 0
     - 16,731
     - frozen, 1,467,305 um of global route
   * - ``eco-reroute-6``
     - 0fad30a (working copy)
     - 8
     - trg_sector ECO
     - the change at the mean places of its connections; global route only
     - n/a
     - n/a
     - n/a
     - 11
     - n/a
     - 1,654,640 um of global route
   * - ``eco-reroute-7``
     - 0fad30a (working copy)
     - 8
     - trg_sector ECO
     - each new cell at the mean place of its inputs' drivers; global route
       only, after pin access crashed once with the clock nets special
     - n/a
     - n/a
     - n/a
     - 198
     - n/a
     - 1,716,968 um of global route
   * - ``make-signoff-9``
     - 6e18b97 to 0fad30a
     - 8
     - all four levels
     - ``make signoff SIGNOFF_FLAGS=--record`` from an empty cache, two lanes:
       frozen levels SIGNOFF PASS with every own check (about 165 minutes);
       ``eco-sector`` routing every signal net stopped after 21 passes (175
       violations, 185 minutes), ECO levels not run; 256 minutes in all
     - +0.108 partition, +0.516 top (frozen, sign-off, func ss)
     - n/a
     - +0.039 partition, +0.080 top (frozen, sign-off, func ff)
     - 56 (ECO)
     - 175 (ECO)
     - 4 x 29,219 + 9,183 cells after synthesis
   * - ``eco-reroute-8``
     - f0ef2e0 (working copy)
     - 6
     - trg_sector ECO
     - every signal net and the 39 clock nets with met1 wires over new cells
       routed again, from ``make-signoff-9``'s placed change; nine passes,
       stopped
     - n/a
     - n/a
     - n/a
     - 55
     - 1,120
     - 850 cells added, none removed
   * - ``make-signoff-10``
     - f0ef2e0
     - 8
     - all four levels
     - ``make signoff SIGNOFF_FLAGS=--record`` from an empty cache, two lanes:
       frozen levels SIGNOFF PASS with every own check (137 minutes);
       ``eco-sector`` as ``eco-reroute-8`` stopped in its 15th pass (176
       violations after 14, 117 minutes), ECO levels not run; 183 minutes in
       all
     - +0.108 partition, +0.516 top (frozen, sign-off, func ss)
     - n/a
     - +0.039 partition, +0.080 top (frozen, sign-off, func ff)
     - 55 (ECO)
     - 176 (ECO)
     - 4 x 29,219 + 9,183 cells after synthesis
   * - ``eco-reroute-9``
     - 23117b4 (working copy)
     - 14
     - trg_sector ECO
     - as ``make-signoff-10``'s route with a first round of 14 passes, then
       held rounds on the violations' nets; five rounds, level at about 65
     - n/a
     - n/a
     - n/a
     - 55
     - 70
     - 850 cells added, none removed
   * - ``make-signoff-11``
     - 5afbe3e
     - 8
     - all four levels
     - ``make signoff SIGNOFF_FLAGS=--record`` from an empty cache, two lanes,
       release 1.0's ECO stages: frozen levels SIGNOFF PASS with every own
       check (134 minutes); ECO route stage repeated ``eco-sector-8`` pass for
       pass (134 minutes, 2 violations), scan-enable move 37 minutes; stopped
       in the finish's second repair round
     - +0.108 partition, +0.516 top (frozen, sign-off, func ss)
     - n/a
     - +0.039 partition, +0.080 top (frozen, sign-off, func ff)
     - n/a
     - 0 (frozen); 0 after the scan-enable move (ECO)
     - 4 x 29,219 + 9,183 cells after synthesis
   * - ``eco-finish-trial-1``
     - 6661e5e (working copy)
     - 6
     - trg_sector ECO
     - finish stage timed with sign-off's functional constraints, on
       ``make-signoff-11``'s scan-enable database; stopped in its third
       antenna round
     - +0.087 (flow, func case analysis, after round 0)
     - n/a
     - n/a
     - n/a
     - 0 after round 0's route
     - 37 sized, 29 buffered, diodes on 92 nets
   * - ``make-signoff-12``
     - 680928d
     - 8
     - all four levels
     - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=6`` from an empty
       cache, two lanes, release 1.0's ECO stages: every step passed in
       312 minutes, SIGNOFF PASS at all four levels, ``--release`` PASS
       at both ECO levels, ``make handoff``; ECO stages 227 minutes
     - +0.057 partition, +0.548 top (ECO, sign-off, func ss)
     - n/a
     - +0.042 partition, +0.080 top (ECO, sign-off, func ff)
     - n/a
     - 0
     - 1,236 cells added, 367 removed, 41 sized; 19,018 nets rerouted
   * - ``eco-finish-trial-2``
     - 6661e5e (working copy)
     - 6
     - trg_sector ECO
     - ``eco-finish-trial-1`` again to its end, clean-up, report, GDS and
       sign-off of the partition: SIGNOFF PASS (30 checks), 89 minutes for
       finish and clean-up
     - +0.062 (sign-off, func ss)
     - n/a
     - +0.042 (sign-off, func ff)
     - n/a
     - 0
     - 37 sized, 29 buffered in repair; 3 buffers in clean-up

   * - ``bench-map-reset-1``
     - a8beeff with the new bench (working copy)
     - n/a
     - trg_top RTL
     - bench with the map-write reset trials on the RTL before the port-0
       change: ``test=crossings`` fails, 12 of 12 new trials reported
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``bench-map-reset-2``
     - 86a70ed
     - n/a
     - trg_top RTL
     - the same bench with the change: 16 of 16 items pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``frozen-except-probe``
     - 60e919d
     - n/a
     - trg_sector ECO
     - frozen check on a copy of the frozen database with one unlisted
       gate removed: FAIL naming only that gate
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``signoff-sector-13``
     - 35ede6b (stages), 86a70ed (bench)
     - 8
     - trg_sector
     - rebuilt from an empty folder, SIGNOFF PASS, 29 checks
     - +0.108 (sign-off, func ss)
     - 0
     - +0.039 (sign-off, func ff)
     - n/a
     - 0
     - 24.984 mW
   * - ``top-route-9``
     - 86a70ed (route), cacb9d7 (clean-up)
     - 8
     - trg_top
     - routed with 0 violations after four router rounds in 215 minutes;
       clean-up stage fails on one antenna net, not signed off
     - n/a
     - n/a
     - n/a
     - 0
     - 0, 1 antenna net
     - n/a
   * - ``signoff-sector-eco-13``
     - 60e919d (exceptions), 35ede6b (stages)
     - 8
     - trg_sector ECO
     - ECO stages rebuilt (277 minutes), sign-off with the exceptions by name:
       SIGNOFF PASS, 30 checks, frozen PASS with 367 removed cells and 48
       clock sinks allowed by name
     - +0.057 (sign-off, func ss)
     - 0
     - +0.042 (sign-off, func ff)
     - n/a
     - 0
     - n/a
   * - ``top-route-10``
     - dc61797
     - 8
     - trg_top
     - clean-up stage on ``top-route-9``'s router database: two diodes under
       the met1 wire of ``strip_west_foot_1281_out``, one round, 5 minutes;
       ``make top-final``
     - n/a
     - n/a
     - n/a
     - 0
     - 0, 0 antenna nets
     - n/a
   * - ``make-signoff-13``
     - dc61797
     - 8
     - all four levels
     - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=6``, flow stages
       from their stamps: 35 of 36 steps passed in 37 minutes; trg_top
       SIGNOFF PASS, 30 checks; trg_top_eco FAIL in routing (met3 and met4
       spacing of ``_05447_`` to ``u_sector0``), the ECO top unchanged
     - +0.389 top (sign-off, func ss)
     - 0
     - +0.067 top (sign-off, func ff)
     - n/a
     - 4 (trg_top_eco routing check)
     - 9,175 top cells after synthesis
   * - ``make-signoff-14``
     - e4c51c4
     - 8
     - all four levels
     - as ``make-signoff-13``, with the ECO top's spacing-aware crossing list:
       one net routed again, routing check passed; 35 of 36 steps passed in
       27 minutes; trg_top_eco FAIL in grid (773,352 filler supply pins on no
       net)
     - +0.389 top
     - 0
     - +0.067 top
     - n/a
     - 0
     - n/a
   * - ``make-signoff-15``
     - ad2a653
     - 8
     - all four levels
     - as ``make-signoff-14``, with the ECO top's fillers joined to the
       supplies: every step passed in 36 minutes, SIGNOFF PASS at all four
       levels (28, 30, 29 and 31 checks); flat timing PASS on both designs
     - +0.108 partition, +0.057 ECO partition, +0.389 top, +0.421 ECO top
       (sign-off, func ss)
     - 0
     - +0.039, +0.042, +0.067, +0.067 (sign-off, func ff)
     - n/a
     - 0
     - 4 x 29,954 + 9,175 cells after synthesis (ECO design)
   * - ``release-eco-15``
     - d96f742
     - 6 (sign-off)
     - trg_sector_eco, trg_top_eco
     - ``signoff run --release`` on the outputs of ``make-signoff-15``: SIGNOFF
       PASS at both ECO levels, 30 and 32 checks
     - +0.057, +0.421
     - 0
     - +0.042, +0.067
     - n/a
     - 0
     - n/a
   * - ``eco-top-rehearsal-1``
     - f6b6636
     - 4
     - trg_top ECO (scratch folder)
     - ``make eco-top-run`` with a hold target of 0.09 ns: one endpoint, one
       buffer added, 4 nets routed again, 0 violations, 0 antenna nets; not
       signed off
     - +0.495 (ECO check, func slow)
     - n/a
     - +0.095 (ECO check, func fast)
     - n/a
     - 0
     - n/a
   * - ``signoff-sector-16``
     - 03abdde
     - 4 (sign-off)
     - trg_sector
     - ``signoff run`` on the partition rebuilt from an empty cache: SIGNOFF PASS, 28 checks, release 1.2's figures
     - +0.108
     - 0
     - +0.039
     - n/a
     - 0
     - n/a
   * - ``top-route-11``
     - 19ae6ee
     - 8
     - trg_top
     - global route with the driving copy's wires in the ring and polar gate areas: ``polar_in[0]`` over on met2 (48,776 against 12,337); stopped in detailed routing
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - ``top-route-12``
     - fbecda9
     - 8
     - trg_top
     - synthesis to detailed route with inputs of 0.06 um2 or less: 717 jumpers and 2,251 diodes, 0 violations after 102 minutes
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
   * - ``top-clean-1``
     - 5272f12
     - 8
     - trg_top
     - clean-up through the partitions: no diode under the vertical wires, 5 antenna nets, stage failed
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - ``top-clean-2``
     - 017eb27
     - 8
     - trg_top
     - clean-up: driver's wires counted without the join, four polar nets in the channels, 4 antenna nets, stage failed
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - ``top-clean-3``
     - 03abdde
     - 8
     - trg_top
     - clean-up: 8 diodes on three nets, ``polar_out[45]`` moved off met4; 0 violations, 0 antenna nets; final and GDS (repeated at 8d56b7b, same log and GDS size)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - ``signoff-top-16``
     - 03abdde
     - 6 (sign-off)
     - trg_top
     - ``signoff run`` on ``top-clean-3``: SIGNOFF PASS, 30 checks, 176.63 mW
     - +0.492
     - 0
     - +0.073
     - n/a
     - 0
     - n/a
   * - ``antenna-flat-1``
     - 03abdde
     - 4
     - trg_top
     - ``make check-antenna`` before it read the pin datatype: 79 faults at gates behind partition outputs, from the check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``antenna-flat-2``
     - 00af831
     - 4
     - trg_top
     - ``make check-antenna``: PASS, 0 faults in 12 rules, 6 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - ``eco-top-1``
     - 00af831
     - 4
     - trg_top ECO
     - start over on via4 at ``u_sector2/patch_code[41]``; repair rounds grew to 1,292 violations; stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,292
     - n/a
   * - ``eco-top-2``
     - 8d56b7b
     - 4
     - trg_top ECO
     - two diodes for that pin; first route 8 violations, repair rounds grew to 320; stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - 320
     - n/a
   * - ``own-checks-16``
     - 8d56b7b
     - 8 (flat timing), 4 (antenna)
     - trg_sector, trg_top
     - the frozen levels' own checks by hand on ``top-clean-3``: scan shift, scan inputs, floorplan, four-state, flat timing, routed layout, IR split, flat antenna; all PASS
     - +0.429 (flat, func ss)
     - n/a
     - +0.078 (flat, func ff)
     - n/a
     - 0
     - n/a
   * - ``antenna-flat-3``
     - 00af831
     - 2
     - trg_top
     - ``check_antenna_flat.py`` on a GDS streamed from the router's database before the clean-up; stopped after 48 minutes on one thread, no result
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``eco-drt-probe``
     - 8d56b7b
     - 4
     - trg_top ECO (scratch folder)
     - the ECO top's start with only the antenna net routed again, no diode, three router iterations: 9, then 1 violation (``net7207`` against ``u_sector0``, met1)
     - n/a
     - n/a
     - n/a
     - n/a
     - 1
     - n/a
   * - ``eco-top-3``
     - 82d603c without its fill change
     - 4
     - trg_top ECO
     - ``net7207`` and the antenna net routed again, 4 diodes in two rounds, 0 violations, 0 antenna nets; fillers over two new diodes, placement check failed
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - ``fill-probe``
     - 82d603c without its fill change
     - 4
     - trg_top ECO (scratch folder)
     - one diode added after a placer run: fill covered it; with a second placer run, every cell locked, fill left it clear
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``eco-top-4``
     - 82d603c
     - 4
     - trg_top ECO
     - ``make eco-top``: 4 diodes added, 2 nets routed again, 0 violations, 0 antenna nets; stage script 4 minutes, ``make eco-top`` 21
     - +0.593 (ECO check, func slow)
     - 0
     - +0.078 (ECO check, func fast)
     - n/a
     - 0
     - n/a
   * - ``make-signoff-16``
     - 82d603c
     - 6 (sign-off; flow stages from their stamps)
     - all four levels
     - ``make signoff SIGNOFF_FLAGS=--record`` from stamps: every step passed in 31 minutes, SIGNOFF PASS at all four levels (28, 30, 29 and 31 checks); flat timing and flat antenna PASS on both designs
     - +0.108 partition, +0.057 ECO partition, +0.492 top, +0.524 ECO top (sign-off, func ss)
     - 0
     - +0.039, +0.042, +0.073, +0.073 (sign-off, func ff)
     - n/a
     - 0
     - n/a
   * - ``release-eco-16``
     - 82d603c
     - 6
     - trg_sector ECO, trg_top ECO
     - ``signoff run --release`` on the outputs of ``make-signoff-16``: SIGNOFF PASS at both ECO levels, 30 and 32 checks
     - +0.057, +0.524
     - 0
     - +0.042, +0.073
     - n/a
     - 0
     - n/a

Records:

* ``depth-sweep``: window_depth.rst
* ``sector-place-1``, ``sector-cts-1``, ``sector-route-1``: sector_first_layout.rst
* ``top-grt-1``, ``top-grt-2``: top_first_layout.rst
* ``sector-route-2``: sector_routing.rst
* ``signoff-sector-1``, ``sector-route-3``, ``signoff-sector-2``, ``sector-route-4``, ``signoff-sector-3``, ``sector-route-5``, ``signoff-sector-4``: sector_signoff.rst
* ``top-cts-1`` to ``top-cts-5``: top_clock_tree.rst
* ``top-route-1`` to ``top-route-5``, ``signoff-top-1`` to ``signoff-top-5``, ``top-route-6``, ``top-route-7``, ``top-strip-1``, ``top-strip-2``, ``top-place-6`` to ``top-place-8``: top_signoff.rst
* ``flat-1``, ``flat-2``: flat_timing.rst
* ``make-signoff-1`` to ``make-signoff-6``, ``route-repair-1``, ``eco-sector-1`` to ``eco-sector-8``, ``eco-rehearsal-8``, ``signoff-sector-eco-1``, ``eco-repair-trial-1`` to ``eco-repair-trial-5``, ``eco-sector-9``, ``eco-top-rehearsal-9``, ``eco-sector-10``, ``make-signoff-7``: make_signoff.rst
* ``top-cts-6``: top_clock_tree.rst
* ``mutants-top-1``, ``mutants-top-2``: top_mutants.rst
* ``eco-held-1`` to ``eco-held-18``, ``eco-sector-11``, ``make-signoff-8``, ``eco-reroute-1`` to ``eco-reroute-9``, ``make-signoff-9``, ``make-signoff-10``, ``make-signoff-11``, ``eco-finish-trial-1``, ``make-signoff-12``, ``eco-finish-trial-2``: eco_incremental.rst
* ``bench-map-reset-1``, ``bench-map-reset-2``, ``frozen-except-probe``, ``signoff-sector-13``, ``top-route-9``, ``signoff-sector-eco-13``, ``top-route-10``, ``make-signoff-13``, ``make-signoff-14``, ``make-signoff-15``, ``release-eco-15``, ``eco-top-rehearsal-1``: map_reset.rst
* ``signoff-sector-16``, ``top-route-11``, ``top-route-12``, ``top-clean-1`` to ``top-clean-3``, ``signoff-top-16``, ``antenna-flat-1`` to ``antenna-flat-3``, ``eco-top-1``, ``eco-top-2``, ``own-checks-16``, ``eco-drt-probe``, ``eco-top-3``, ``fill-probe``, ``eco-top-4``, ``make-signoff-16``, ``release-eco-16``: antenna_flat.rst
