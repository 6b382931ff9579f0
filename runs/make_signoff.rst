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


Hand-off views
==============

``make handoff`` on the databases of ``top-route-4`` and ``sector-route-4``
(commit 2d02980, 52 seconds) wrote both levels' views under ``build/handoff``:
GDS, LEF, Liberty at slow, typical and fast (one session a corner), the netlist
and SPEF of each corner from sign-off's outputs, and the SDC of both modes. The
top's Liberty rests on the SRAMs' typical view, so it is an estimate. The views
themselves were not read back into another tool here.
