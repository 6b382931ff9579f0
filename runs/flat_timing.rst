==========================
Flat timing of both levels
==========================

Run ``flat-1``: ``make flat-timing`` on the sign-off outputs of
``signoff-top-2`` and ``signoff-sector-3`` (commit 97a5030, 3 threads, 5
minutes). Every net of both levels was annotated, and the check passed in both
modes at both corners.

.. code-block:: text

   mode   corner           setup     hold  setup across  hold across  unannotated      skew  result
   func   ss_100C_1v60     0.364    0.495          1.12         0.55            0     0.059  PASS
   func   ff_n40C_1v95     4.420    0.056         4.568        0.056            0     0.028  PASS
   shift  ss_100C_1v60     0.515    0.495         0.515         0.55            0     0.059  PASS
   shift  ff_n40C_1v95     6.643    0.056         6.643        0.056            0     0.028  PASS
   FLAT TIMING PASS

Worst paths across the partition boundary, func mode:

.. code-block:: text

   ss  setup  top to partition   1.120  u_trig_rst_sync.held -> u_sector2/u_sector_in/hit_kept[0]/RESET_B
   ss  setup  ring buses         7.492  u_sector3/u_window/ringh_out[26] -> u_sector2/u_mirror/ringh_q[26]
   ff  hold   partition to top   0.056  u_sector0/u_classify/report_hot[2] -> u_decide.hot_e11[2]
   ff  hold   ring buses         0.552  u_sector0/u_window/ringv_out[39] -> u_sector3/u_mirror/ringv_q[39]

.. list-table:: trig_clk insertion delay at the registers
   :header-rows: 1

   * - group
     - registers
     - ss mean (min to max)
     - ff mean (min to max)
   * - top
     - 935
     - 4.543 (4.149 to 4.901) ns
     - 1.746 (1.576 to 1.887) ns
   * - SRAM clock pins
     - 10
     - 3.637 (3.175 to 3.824) ns
     - 1.396 (1.218 to 1.473) ns
   * - partitions
     - 14,064
     - 4.444 (4.328 to 4.600) ns
     - 1.675 (1.630 to 1.734) ns

The partitions' means lie 0.059 ns apart at ss, and 0.099 ns ahead of the
top's registers. The thinnest margin is hold from the partitions' report
registers into ``u_decide`` at ff (56 ps), which the balance of the trunk
against the top's tree sets. The SRAMs have a typical view only, so the paths
that touch them are estimates.

The check was seen to fail on bad inputs: with the top's outputs missing it
stops with ``FAIL func ss_100C_1v60: missing build/signoff/trg_top_missing/layout/final.v``
in every run, and with all four partition SPEFs read under ``u_sector0`` it
reports ``92511 nets unannotated`` and ``FLAT TIMING func ss_100C_1v60 FAIL``.
An earlier run on ``signoff-top-1``, whose clock nets were partly annotated,
failed with 21 such nets and the top's registers 1.28 ns after the
partitions'.


Final layout
============

Run ``flat-2``: ``make flat-timing`` on the outputs of ``signoff-top-4`` and
``signoff-sector-3`` (commit 9f4940b, 4 threads, 6 minutes). Every net was
annotated, and the check passed in both modes at both corners.

.. code-block:: text

   mode   corner           setup     hold  setup across  hold across  unannotated      skew  result
   func   ss_100C_1v60     0.242    0.298         1.414        0.441            0     0.059  PASS
   func   ff_n40C_1v95     4.383    0.084         4.383        0.097            0     0.007  PASS
   shift  ss_100C_1v60     0.566    0.298         0.566        0.441            0     0.059  PASS
   shift  ff_n40C_1v95     6.687    0.084         6.687        0.097            0     0.007  PASS
   FLAT TIMING PASS

At ss the top's registers average 5.019 ns (4.605 to 5.583) and the
partitions' 4.896 ns (4.779 to 5.050), so the partitions lie 0.122 ns ahead and
0.059 ns apart. At ff they lie 0.015 ns behind and 0.007 ns apart. The worst
hold across a boundary is 0.097 ns at ff.


Run of make-signoff-4
=====================

``make flat-timing`` inside ``make-signoff-4`` (clean clone of commit 3a1d365,
8 threads, 6 minutes), on the layout with the partition pins on the W edge and
the placed ``trig_clk`` trunk. Every net was annotated, and the check passed in
both modes at both corners.

.. code-block:: text

   mode   corner           setup     hold  setup across  hold across  unannotated      skew  result
   func   ss_100C_1v60     0.401    0.284         0.495        1.717            0     0.209  PASS
   func   ff_n40C_1v95     4.053    0.086         4.053        0.502            0     0.073  PASS
   shift  ss_100C_1v60     1.407    0.284         1.407        1.717            0     0.209  PASS
   shift  ff_n40C_1v95     6.985    0.086         6.985        0.502            0     0.073  PASS
   FLAT TIMING PASS

``trig_clk`` insertion delay at the registers in ``func``, in ns. The SRAMs have
a typical view only, so these figures are estimates.

.. code-block:: text

   group        registers   ss mean    min      max    ff mean    min      max
   top                935    5.126    4.698    5.337    1.976    1.769    2.065
   sram                10    4.031    3.596    4.246    1.551    1.385    1.637
   u_sector0         3516    5.390    5.314    5.465    2.051    1.997    2.082
   u_sector1         3516    5.183    5.108    5.259    1.979    1.926    2.010
   u_sector2         3516    5.183    5.108    5.259    1.979    1.926    2.010
   u_sector3         3516    5.393    5.317    5.468    2.052    1.999    2.083
   partitions       14064    5.287    5.108    5.468    2.015    1.926    2.083

The western partitions (``u_sector0`` and ``u_sector3``) lie 0.209 ns after the
eastern ones at ss. The trunk was balanced on placement parasitics, and the
western tap also drives the branch to the north strip. Every path across the
boundary still meets its target. ``make-signoff-5`` repeated this table and
the insertion delays exactly.
