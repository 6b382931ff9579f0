=============
Design review
=============

Before any design work the architecture was reviewed by engineers who had no
part in it and were given only the requirements and the architecture plan.
They worked concrete cases through it and reported only faults they could
show. The first round gave DR-01 to DR-09. A second round on the revised plan
gave three more cases, R2-1 to R2-3, and R2-1 replaced the fix of DR-01. Ties
now give a seed at every hot tied patch, identically in all sectors. Revision 2
of the plan moved the partition's top-facing pins to its west edge and made
``fab_rst_n`` a bus reset taken directly by the fabric domain. Its review, made
the same way against the plan and the built design, gave R3-1 and R3-2.

The last column is the state of the covering test or run. Bench runs are named
by their plusarg.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 26 20 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - DR-01
     - Two hits on each of the four north polar patches, hot_threshold 5. Each
       polar patch ties with the other three, which carry the same local code,
       and the four partitions are one block, so a tie rule that ignores the
       sector gives four seeds or none. Ties across ring and polar boundaries
       fail alike.
     - medium
     - First fixed by a tie-break on the global patch code. Changed with R2-1:
       there is no tie-break, and this case gives four seeds, one in each
       sector.
     - ``+test=ties`` against the model: four-pole ties at both poles, and
       ties across every ring and polar boundary; model tests (four-pole tie)
     - passes (bench at 967bbed)
   * - DR-02
     - Polar face vectors written as (135 cos, 135 sin, 171) are 218 long
       instead of 256. Forty hits in face 0 at R = 230 are called spherical,
       the same cluster in face 4 is not. Model and RTL built from one table
       agree, so the bench cannot see it.
     - medium
     - The integer table is given outright, (+-135, +-135, +-171),
       (+-256, 0, 0) and (0, +-256, 0). The model computes the vectors from
       the face centers and checks the table to within 1.
     - model tests (face vectors), ``+test=faces`` (one single-face event per
       face at R = 230 and 240)
     - passes (model tests, bench at 967bbed)
   * - DR-03
     - After a re-arm, an accept k clocks later (k < 1,024) freezes k new words
       and 1,024 - k older ones, from before the last freeze or never written,
       with nothing to tell them apart. Below 1,024 clocks between triggers
       this is the normal case.
     - high
     - The freeze loads HIST_PTR and HIST_FILL (held at 1,024). Words beyond
       the fill count are stale.
     - ``+test=history``: freeze, read, re-arm, accepts 10 and 100 clocks
       later, and the earliest accept after ``trig_rst_n`` rises. RUN resets
       to 0, so eight hits a clock wait at the ports while RUN is written at
       the first ``fab_clk`` edge that ``trig_down`` lets through. With the
       reset configuration the second row that RUN lets in is the first
       accept, 30 to 35 clocks after the release by the synchronizer bounds
       (30 or 31 in the bench). Pointer, fill, every valid word read back, and
       no unknown read.
     - passes in the bench on 11d105e
   * - DR-04
     - Re-arm at trigger edge r and a new accept at r + 1. The frozen flag is
       low for 12.5 ns, which no ``fab_clk`` edge sees in 37.5% of phase
       alignments, so software reads the previous event.
     - high
     - The fabric clears its view of the flag when it issues the re-arm and
       sets it only on a new freeze. The crossing itself changed with R2-2.
     - ``+test=rearm``: re-arm at eight ``trig_clk`` to ``fab_clk`` phase
       offsets, hot_threshold 0, newest word against the words seen on
       ``trig_word``
     - passes (bench at 967bbed)
   * - DR-05
     - ``fab_rst_n`` during a bridge write clears the held address and data,
       and the trigger side writes 0 to address 0, which can drop RUN.
       ``trig_rst_n`` during a bridge read returns a word that is neither old
       nor new, with OKAY. Sign-off does not judge reset-domain crossings.
     - high
     - Held address, write data and response carry no reset. Only request,
       acknowledge and synchronizers are reset, so a transfer caught by either
       reset lands whole or not at all.
     - ``+test=crossings`` and ``+test=resets``: each reset at every edge of
       one bridge write and one bridge read. No other register changes, a
       read returns the true value or ERROR.
     - passes (bench at 967bbed)
   * - DR-06
     - The fabric cannot see ``trig_rst_n``. A history read taken 5 ns after
       it asserts ends OKAY with the logic behind it in reset, and a bridge
       write waits for the whole reset, which has no upper bound.
     - medium
     - ``trig_rst_n`` is brought into the fabric domain, asserting at once.
       While it is seen low, all trigger-domain accesses end with ERROR, a
       waiting one too. R2-3 added the second synchronizer.
     - ``+test=crossings``: ``trig_rst_n`` in each ``fab_clk`` cycle of a
       history read and of a bridge transfer, then an access in the first
       cycle after release
     - passes (bench at 967bbed)
   * - DR-07
     - The partition was sized from the area before scan. Scan replacement of
       4,430 flops adds 27,700 um2, so placement starts at 58.8%, and taps,
       tree and repair take it to 66 to 69%, the edge of what routes on met1
       to met4 around the adder trees.
     - high
     - 52% is measured on the placed netlist after scan replacement. First
       estimate 756 x 605 um.
     - CI floorplan check (utilization), ``utilisation_pct`` of the early
       sign-off run of the partition
     - passes: 52.09% after scan (run ``sector-place-1``, CI floorplan check)
   * - DR-08
     - Trial synthesis at ss: a signed 16-bit square ends 0.58 to 1.25 ns late
       in one 12.5 ns stage, and no stage holds (R x T)^2 (slack -1.5 to
       -3.8 ns).
     - high
     - ``trg_decide`` gets two more stages, with the word register at E17,
       within 18. No top stage holds more than one partial-product reduction
       or one carry-propagate add, and R x T has a stage of its own.
     - placed-timing runs of the top at ss, ``bench_latency_clocks`` of
       ``+test=workload``
     - passes at placement: top WNS +1.06 ns placed, +0.80 ns at global route (run ``top-grt-2``); latency 17
   * - DR-09
     - Band B was sized only to clear the keep-out (190 um) but must hold the
       416.54 um history SRAMs. The strip left above them is 19 um short for
       the 252 south-edge pins of the southern partitions, and recomputing the
       die moved the keep-out into the array.
     - medium
     - Band B is the SRAM height plus a channel above and below. Die about
       2,100 x 2,323 um, keep-out at y 738 to 888 um inside band B, its
       position recomputed from the die.
     - CI floorplan check (band B height, keep-out against the die),
       global-route overflow of the top
     - passes: band B 577.66 um, keep-out inside it, 0 overflow (run ``top-grt-2``, CI floorplan check)
   * - R2-1
     - Window counts 4, 4 and 3 on pixels 0, 1 and 4 of one face, where pixel 1
       touches the other two, hot_threshold 10. Pixel 1 (sum 11) is hot and
       pixel 0 (sum 8) is not. Pixel 0 wins the tie on its lower code, so
       neither is a seed and the cluster is lost. A tie-break that only hot
       patches can win needs the hot flags of foreign neighbors, which do not
       fit the latency or the 80-bit ring.
     - high
     - No tie-break. A hot patch is a seed when no neighbor has a greater
       window count, and a flat-topped cluster may count twice.
     - ``+test=review`` (4, 4, 3 and 6, 6, 1 on every face), ``+test=ties``,
       model
     - passes (``+test=review``, ``+test=ties``, model tests at 967bbed)
   * - R2-2
     - Freeze, re-arm, then ``fab_rst_n``. The freeze toggle is still 1, the
       fabric's copy restarts at 0, and the fabric takes the difference for a
       new freeze. It reports the history frozen while it is being written,
       and reads return OKAY with words being overwritten. ``trig_rst_n``
       with the toggle at 1 does the same.
     - high
     - The frozen flag crosses as a level. The fabric masks its view from the
       issue of a re-arm until that handshake is idle. A re-arm that meets a
       freeze restarts the history.
     - ``+test=rearm`` (re-arm at eight phase offsets, re-arm meeting a
       freeze, ``fab_rst_n`` after a freeze and after a re-arm),
       ``+test=resets``
     - passes (bench at 967bbed)
   * - R2-3
     - The fabric's reset synchronizer output asserts at any time against
       ``fab_clk``. Read directly by the AHB logic, it can change just before
       the edge that ends a bridge transfer, so part of the state takes the
       ERROR branch and part the OKAY branch, or goes metastable.
     - medium
     - The synchronizer output passes a two-flop ``trg_sync`` on ``fab_clk``
       as ``trig_down``, and only ``trig_down`` is read by AHB and bridge
       logic.
     - ``+test=crossings`` (``trig_rst_n`` just before a ``fab_clk`` edge
       while a read waits on the bridge, and in each ``fab_clk`` cycle of a
       transfer); the crossing check of sign-off has not run yet
     - passes in the bench (967bbed); crossing check not run
   * - R3-1
     - ``fab_rst_n`` released after ``fab_clk`` edge F0. The port takes a RUN
       write at F1 and hands it to the bridge at F2, but a request flop behind
       a two-flop reset synchronizer is still held at F2, so the write is lost,
       with OKAY and no effect or with HREADYOUT low for good. A re-arm there
       clears the fabric's frozen view but never reaches the trigger domain,
       so the history stays frozen and every later read ends with ERROR. A
       history read at F1 meets a read port still in reset.
     - high
     - ``fab_rst_n`` is the AHB-Lite bus reset, released synchronously to
       ``fab_clk`` by the chip. Every fabric-domain flop that a transfer can
       reach takes it directly, timed for recovery and removal, and the fabric
       domain has no reset synchronizer.
     - ``+test=resets``: a RUN write, a re-arm and a history read, each taken
       at the first ``fab_clk`` edge after ``fab_rst_n`` rises and judged in
       the trigger domain (hits taken from the edge after the write lands; the
       history running, freezing again on the next accept and reading back its
       words; the freezing word returned with OKAY). Every run releases
       ``fab_rst_n`` 1 ns after a ``fab_clk`` edge. Sign-off timing of
       recovery and removal in both modes.
     - passes in the bench on 11d105e; recovery and removal are timed in
       the slack check of ``signoff-top-6``, which fails only at the link
       clock gate, not on the fabric reset
   * - R3-2
     - Band B horizontal room with 80 um channels at half the raw tracks. The
       east cut (x 1,378 um) has 188 + 81 routes for 250 partition nets, 43
       SRAM read nets and the clock trunk (112%). The west cut (x 986 um) has
       375 for 250 partition nets and about 128 fabric nets (101%). The east
       history SRAM leaves no path below it to the east strip, and the last
       attempt stopped at 106%.
     - medium
     - Each side is counted from the netlist, and the band B channels are
       sized from the global-route congestion map (about 110 um each, with
       the die about 60 um taller and the keep-out still clear). The router's
       per-partition selection and the report input registers may sit at the
       foot of the side strip they serve, so that one hit bus per side crosses
       band B.
     - global route of the top, congestion map in ``runs/``; CI floorplan
       check of band B and the keep-out against the die
     - ``top-route-8``: 110 um channels, 369 nets at the west cut and 265
       at the east cut against about 1,190 tracks each, global route without
       overflow, map in ``runs/trg_top_congestion.png``; the hit bus is shared
       by the four partitions, so 72 of its nets cross band B on each side

The reviewers also worked through and found sound: the HEALPix table (168 and
24 neighbors, symmetric, rotation invariant, 15/15/2 boundary sets), the ring
and polar exchange in the R0, MY, R180, MX array with the ``sector_id[0]``
swap, the alignment of own, mirror and polar windows at E7, the widths, the
half-cycle map read (about 5 ns spare with the 10% derate), the history read
with one wait state (about 7 ns spare), the hit buses to the northern
partitions (about 6 ns of 12.15 ns), the partition stages at ss, the IR split,
the cell ceilings, and the separation of map lookups from map access once RUN
has fallen.
