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

Hand-off views
==============

``make handoff`` on the databases of ``top-route-4`` and ``sector-route-4``
(commit 2d02980, 52 seconds) wrote both levels' views under ``build/handoff``:
GDS, LEF, Liberty at slow, typical and fast (one session a corner), the netlist
and SPEF of each corner from sign-off's outputs, and the SDC of both modes. The
top's Liberty rests on the SRAMs' typical view, so it is an estimate. The views
themselves were not read back into another tool here.
