========================
Routing trg_sector clean
========================

Run ``sector-route-2`` (commit 00d3703, 8 threads). It follows
``sector-route-1``, which stopped in detailed routing with 39,595 violations
after the first pass and 31,823 after the second, 28,000 of them on met1
(25,575 shorts in pass 0).

Cause
=====

Global routing of that database with adjustments of 0.4, 0.25, 0.1 and 0.05
had no overflow, but met1 stood at 77% of its adjusted capacity. The congestion
map showed a vertical band through the middle of ``u_window`` (1,782 of the
2,075 nets crossing it belong to that unit's decoders and tallies) and a
horizontal one inside ``u_neighbor``. Nets over 100 um carried 600 of the
1,062 mm of half-perimeter wirelength, ``u_window`` alone 354 mm. The window
unit kept a 56-bit history of the kept lanes and decoded it at four entries for
130 tallies, so every window reached across the unit for the whole history.

Fixes
=====

* ``trg_window`` decodes the lanes once into 48 per-clock counts, and each patch
  keeps the history of its own counts. The function is unchanged, and the
  testbench and its mutants pass. Cells fell from 35,176 to 29,219, the
  half-perimeter wirelength from 1,065 to 927 mm, and global-route usage by 6
  to 14 points on each layer. The die moved from 734.62 x 587.52 to
  737.84 x 590.24 um at 52.00%.
* The met4 straps of one net stand 80 um apart instead of 40. That halves the
  via stacks that close met2 tracks and notch met3 at every rail. The rails
  carry current 40 um at most, which costs a few microvolts.
* Global-route adjustments of 0.55, 0.25, 0.05 and 0 on met1 to met4 match what
  the detailed router can use. met1 demand fell from 48.1k to 38.4k gcell tracks
  and met3 rose from 52% to 61%, with no overflow. 0.65 on met1 overflowed met3.
* ``repair_antennas -iterations 5 -ratio_margin 30`` after global routing
  (1,915 diodes), then the flow's own pass after detailed routing.

Result
======

.. code-block:: text

   detailed routing violations by pass:
   15,651  9,327  8,970  3,071  884  339  165  79  30  30  30  0   (20 min)
   met1 shorts in pass 0: 7,057 (before: 25,575)
   wirelength 1.11 m (met1 314 mm, met2 359 mm, met3 326 mm, met4 108 mm)

.. list-table::
   :header-rows: 1

   * - run
     - cells after synthesis
     - met1 usage at global route
     - detailed-route violations
   * - ``sector-route-1``
     - 35,176
     - 77%
     - 31,823 after two passes, stopped
   * - ``sector-route-2``
     - 29,219
     - 79% of a smaller adjusted capacity
     - 0

The layout's views for the top (LEF, and Liberty at ss and ff, one corner a
session) were written from this routed database.
