=====================
Clock tree of trg_top
=====================

Runs ``top-cts-1`` to ``top-cts-5`` (commit 63f223f and its working copies,
8 threads) took the top from the placed database of ``top-grt-2`` through the
clock tree stage, one change at a time. Figures come from
``make top-clock-check``, which times the top with the partition's view, one
corner a session, and reads a partition's registers as its pin arrival plus the
view's clock tree path (1.86 ns at ss). The SRAMs have a typical view only, so
every figure is an estimate.

The stock tree put the four partition clock pins, the ten SRAM clock pins and
the seven gates of ``trig_clk`` on one tree for macros, balanced against a
register tree by insertion delay. The partitions ended up 0.97 ns apart at ss,
and the link registers behind ``u_chan_gate`` 0.65 ns from the mean, over the
0.5 ns bar for port registers next to macros.

What the clock stage does now (``flow/trg_top/clock_trunk.tcl``, ``clock_balance.tcl``):

* A trunk of placed ``clkbuf_16`` runs from the clock pin to the mouth of the
  vertical channel, forks there, and feeds two taps on the channel's centre
  line, one south and one north of the array. Each partition pin has a buffer
  of its own on its tap's row, so all four paths have the same length. The tree
  builder never sees the trunk.
* The registers of the north strip (trigger word and the northern partitions'
  reports) get a root of their own that hangs on the fork, since a branch of the
  main tree would have to go round the array.
* After the tree builder, every clock net with a sink slower than 0.15 ns at ss
  has its sinks grouped by place, and each group gets a ``clkbuf_8`` leaf.
* A clock gate whose registers run more than 0.25 ns late hangs on the trunk's
  first net and takes delay cells. Only the link gate qualifies.
* Delay cells at the roots bring partitions, gates, north strip and every leaf
  more than 0.2 ns early to the mean of the top's registers.

.. code-block:: text

   clock: 11 registers in the north strip on their own root
   clock: 34 leaf buffers on 15 nets with slow edges
   clock: u_link_in.u_chan_gate.u_gate registers +0.564 ns from the mean, hung on the trunk
   clock: top registers 2.728 ns, partition registers 4.574 ns
   clock: partition registers -0.046 ns from the top's mean
   clock: 11 early leaves padded
   clock: trig_clk registers 4.842 ns, partition registers 4.449 ns, fab_clk registers 3.393 ns

.. list-table:: Clock tree stage, placement parasitics
   :header-rows: 1

   * - figure
     - ``top-cts-1``, trunk only
     - ``top-cts-2``, leaves
     - ``top-cts-5``, gates and early leaves
   * - skew between partitions, ss
     - 0.033 ns
     - 0.034 ns
     - 0.034 ns
   * - clock slew at registers, ss
     - 0.411 ns, 74 over 0.15
     - 0.185 ns, 8 over 0.15
     - 0.141 ns, 0 over
   * - port registers, worst at ss
     - +0.51 ns (``lane_chan``)
     - +0.90 ns (``lane_chan``)
     - +0.41 ns (``lane_valid``)
   * - port registers, worst at ff
     - +0.23 ns
     - +0.34 ns
     - +0.16 ns
   * - trig_clk registers at ss, mean (min to max)
     - 4.33 (3.91 to 4.84) ns
     - 4.59 (4.18 to 5.49) ns
     - 4.93 (4.67 to 5.39) ns
   * - worst setup at ss
     - not kept
     - +0.53 ns
     - +0.60 ns
   * - worst hold at ff
     - +0.09 ns
     - +0.07 ns
     - +0.10 ns

``top-cts-3`` hung the link gate on the trunk. Its registers' mean then met the
clock's, but they spread from -0.58 to +0.5 ns, because only the far groups of
a slow net had leaves. ``top-cts-4`` gave every group of a slow net a leaf, so
that all sinks of a net keep the same number of stages, which left a group of
12 link registers 0.64 ns early on a leaf of the tree builder's own.
``top-cts-5`` added the pass over early leaves.

Open: the insertion delay at ss is about 4.9 ns, mostly the trunk's long wires
and the delay cells that hold the top's registers back to the partitions. The
worst setup path is the link gate's enable (``u_chan_gate/GATE``), whose clock
arrives through the trunk well ahead of the registers.

Delay chain at the tree root
============================

In ``make-signoff-2`` the buffer ahead of the tree builder's two roots stood at
their centre, which fell on a map SRAM where no row runs. The partitions were
1.85 ns later than the top's registers, so balancing put about 1.8 ns of delay
cells ahead of that buffer, all at the same spot. Legalization then pulled the
chain 450 um apart, and the last ``clkdlybuf4s15_1`` drove the buffer over a
long wire. The placement estimate, taken before legalization, saw no wire at
all, so the routed tree came out 1.6 ns late.

Run ``top-cts-6`` (commit 0146306) moves the buffer and every leaf buffer to
the nearest spot on a row, clear of the blockages. The chain then starts there
and stays in one piece. After legalization the partitions are balanced once
more, and a delay cell that drives more than 100 um stops the stage. The
figures below are from the tree stage of ``make-signoff-3``, placement
parasitics, slow corner.

.. code-block:: text

   clock: tree root buffer at 1044.0 533.1 um for 2 roots
   clock: top registers 3.349 ns, partition registers 5.115 ns
   clock: legal places, trig_clk registers 5.196 ns, partition registers 5.106 ns

.. list-table:: Delay chain before and after, sign-off at ss
   :header-rows: 1

   * - figure
     - ``signoff-top-6`` (bd56ba6)
     - ``make-signoff-3`` (0146306)
   * - slew at the tree root buffer
     - 1.94 ns
     - 0.17 ns
   * - load of the last delay cell
     - 105.7 fF
     - 8.2 fF
   * - ``trig_clk`` port skew
     - 2.03 ns
     - within 0.5 ns, check passed
   * - setup at the link clock gate
     - -0.893 ns
     - +0.56 ns

The partitions now sit 0.09 ns before the top's registers, since the smallest
delay cell (0.25 ns) would overshoot. With routed parasitics flat timing reads
the west partitions 0.21 ns later than the east ones, because the west tap also
drives the 790 um branch to the north strip. Placement parasitics show only
0.03 ns there. Every path across the boundary still meets its target.
