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
