============================
First sign-off of trg_sector
============================

Run ``signoff-sector-1``: ``signoff run signoff/trg_sector.toml`` on the routed
partition of ``sector-route-2`` (commit 00d3703), 4 cores, 8 minutes. The
verdict was SIGNOFF FAIL, with 26 checks passed and two failed.

.. code-block:: text

   FAIL  electrical   8 of 13 items passed
     slew/func/ss_100C_1v60: 76 pins over; worst u_neighbor/_26176_/Y 1.8 ns (at most 1.488)
     capacitance/func/ss_100C_1v60: 8 pins over; worst place1202/X 217 fF (at most 198.7)
     port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2]
   ERROR record       runs/signoff.csv has no row for trg_sector

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at ss
     - +0.31 ns
   * - hold slack at ff
     - +0.037 ns
   * - clock latency at ss, skew
     - 2.41 ns, 0.14 ns
   * - power on the workload (typical)
     - 25.0 mW
   * - static IR drop
     - 0.04% (0.7 mV), against the partition's share of 1.5%
   * - DRC, LVS, antennas, routing
     - clean
   * - utilization
     - 60.6%

Open after this run:

* The slew and capacitance misses sit on high-fanout nets inside ``u_neighbor``
  and on antenna diodes that were added after the last repair. The flow's
  repair runs before the diodes, so it needs one more ``repair_design`` round
  after antenna repair, with the diodes in place.
* Three scan outputs are driven straight from the chains' last flops. The
  flow's port buffering runs before the chains are stitched, so the stitching
  must end each chain on a buffer.
* A second run with ``--record`` gave the same verdict and figures and wrote
  ``runs/signoff.csv``, so the record check can compare from now on.
* The static drop is computed with the supplies ideal at the partition's met4
  pins. The top's own share is measured at the top.


Second sign-off of trg_sector
=============================

Run ``sector-route-3`` took the partition again from global routing (commit
efab0cf). After antenna repair, ``flow/trg_sector/detail_route.tcl`` runs one
more ``repair_design`` with the diodes and the chains in place, and 30%
margins on slew and capacitance. Detailed routing ended with 0 violations.

Run ``signoff-sector-2``: ``signoff run signoff/trg_sector.toml --record`` on
that database (commit efab0cf, 4 cores, 11 minutes).

.. code-block:: text

   PASS  electrical   slew/func/ss_100C_1v60: 0 pins over; worst u_neighbor/_21304_/X 1.235 ns (at most 1.486)
   PASS  electrical   capacitance/func/ss_100C_1v60: 0 pins over; worst u_neighbor/_18796_/Y 14.08 fF (at most 18.32)
   PASS  electrical   port_buffers: 0 ports meet logic with no buffer or pad between
   SIGNOFF PASS trg_sector: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-sector-1``
     - ``signoff-sector-2``
   * - slew and capacitance pins over
     - 76 and 8
     - 0 and 0
   * - setup slack at ss
     - +0.31 ns
     - +0.060 ns
   * - hold slack at ff
     - +0.037 ns
     - +0.037 ns
   * - clock latency at ss, skew
     - 2.41 ns, 0.14 ns
     - 2.41 ns, 0.21 ns
   * - power on the workload (typical)
     - 25.0 mW
     - 25.2 mW
   * - static IR drop, worst rail
     - 0.04%
     - 0.035% (VSS)
   * - utilization
     - 60.6%
     - 60.7%

The repair cost 0.25 ns of setup. The worst path now runs from
``hot_threshold[0]`` into ``u_neighbor``, so the input budget of that port is
the first place to look if the late change needs slack. The signoff/pending row
of the electrical check was removed.


Pin diodes
==========

The top's first route showed that the partition's input pins need diodes of
their own (see the top's sign-off record). Run ``sector-route-4`` (commit
07d7fa1 with the hook below) puts a ``diode_2`` beside each of the 222 signal
inputs before global routing (``flow/trg_sector/global_route.tcl``), and the
top's copy of the LEF states its diffusion area. Detailed routing again ended
with 0 violations.

Run ``signoff-sector-3`` on that database: SIGNOFF PASS, 27 checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-sector-2``
     - ``signoff-sector-3``
   * - setup slack at ss
     - +0.060 ns
     - +0.020 ns
   * - hold slack at ff
     - +0.037 ns
     - +0.034 ns
   * - placed cells, utilization
     - 33,199, 60.7%
     - 33,499, 60.9%
   * - power on the workload (typical)
     - 25.2 mW
     - 25.2 mW
   * - static IR drop, worst rail
     - 0.035%
     - 0.038%

The setup margin is now 20 ps, on the same ``hot_threshold`` path into
``u_neighbor``.


Interface on the west edge
==========================

Revision 2 of the plan moves every top-facing pin from the base S edge to the
half of the W edge toward the NW corner (``flow/trg_sector/pins.tcl``), so that
each copy's interface faces a side strip near the horizontal channel. The scan
chains now run east along the south half of a stripe and back west along its
north half, so both ends lie near the scan pins. The outline, the RTL and the
synthesized netlist (29,219 cells) are unchanged.

Run ``sector-route-5`` (8 threads) first stopped in global routing:

.. code-block:: text

   met3             80190         43996           54.86%             1 /  0 / 17
   Total           287232        160105           55.74%             2 /  0 / 21
   [ERROR GRT-0116] Global routing finished with congestion.

The 21 overflowing gcells stood in one column at x 414 to 421 um, beside the
met4 strap at x 410 um, whose via stack at every rail notches met3. The hit bus
and report now flow east and west across the whole partition, so horizontal
demand is highest there. We gave met3 its full capacity (adjustment 0.05 to 0)
in ``flow/trg_sector/global_route.tcl``. Global routing then ended with no
overflow (met3 at 51%), and detailed routing with 0 violations and 0 antenna
nets.

Run ``signoff-sector-4`` on that database (commit e3c55d3): SIGNOFF PASS, 28
checks passed. The first attempt failed only the record check, because the new
outline ratio was not yet in ``runs/signoff.csv``. The run with ``--record``
passed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-sector-3`` (S edge)
     - ``signoff-sector-4`` (W edge)
   * - setup slack at ss
     - +0.020 ns
     - +0.108 ns
   * - hold slack at ff
     - +0.034 ns
     - +0.039 ns
   * - routed utilization (design area over core)
     - 60.9%
     - 60.5%
   * - wire length
     - 1,110,910 um
     - 1,113,200 um
   * - power on the workload (typical)
     - 25.2 mW
     - 25.0 mW
   * - static IR drop, VDD and VSS
     - 0.038% worst
     - 0.030% and 0.052%

The worst setup path is still ``hot_threshold[2]`` into ``u_neighbor``'s hot
flags (+0.108 ns at ss). The worst hold is the ring output ``ringh_out[51]``
against the exchange budget (+0.039 ns at ff). This routed database, rebuilt by
``make sector-final`` from commit e3c55d3, is the frozen database of the late
change.
