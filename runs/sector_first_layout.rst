==========================
First layout of trg_sector
==========================

Runs ``sector-place-1``, ``sector-cts-1`` and ``sector-route-1`` (commit
9ea6d5d, 4 threads).

Placement and clock tree
========================

The floorplan script reads the scanned netlist's cell area and sets the core
for 52% at 1.25:1: 217,341 um2 of cells after scan on a 723.58 x 576.64 um
core (52.09%, whole rows), die 734.62 x 587.52 um. Placement met timing at ss
with +0.64 ns. After the tree and repair:

.. code-block:: text

   WNS +0.36 ns   TNS 0   hold at ff +0.05 ns (265 hold buffers)
   clock latency 2.55 ns mean at ss, 2.40 to 2.65 ns
   37,105 cells, 58.7% with taps

The worst paths were ``hot_threshold`` to the E8 ``hot`` register (+0.36 ns,
1.7 ns of buffering to the 48 compares), ``patch_valid`` to the clock gate's
enable (+0.48 ns, the gate's check comes 1.3 ns before the mean arrival), and
inside the partition the window add and subtract (+1.77 ns).

Two settings came from failed tries. Routability-driven placement inflated the
cells by a quarter, packed the edges beside the ring and hit pins to 95%, and
the tree then moved cells up to 220 um, which cost about 4 ns. It is off. The
area script without the adder map and with ABC kept gave 35,690 cells at +6.0 ns
before wires, against 39,887 cells and +5.65 ns with ``-noabc``, and +1.25 ns
with the Kogge-Stone adder map (all at depth 8).

Routing
=======

With global-route layer adjustments of 0.6, 0.45, 0.2 and 0.15 on met1 to met4,
global routing failed:

.. code-block:: text

   met1   44783   43106   96.26%   6 / 1 / 1689
   met2   67981   63817   93.87%   2 / 7 / 1838
   met3   70734   64640   91.38%   9 / 1 / 3827
   [ERROR GRT-0116] Global routing finished with congestion.

With lower adjustments (0.25 on met1) global routing had no overflow, but
detailed routing still had 39,600 violations after its first pass and 31,800
after the second, 28,000 of them on met1, and we stopped it. met4 carried only
37% of its capacity. The partition is not routed yet, which is the open item of
this level.
