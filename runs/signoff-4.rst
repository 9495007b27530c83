signoff-4: make signoff from a clean clone
==========================================

``make signoff`` ran in a fresh clone of commit 0db9856, with an empty home
folder and no build folder, on 8 threads. It built the layout from synthesis
to GDS, ran the whole sign-off and then ``make checks``, in 40.0 minutes
(2,210 s of the sign-off in DRC). The final DEF has the figures of
``rebuild-1``, and the flow of commit f105892, whose stages share their
procedures, writes the same DEF byte for byte.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2210 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS regulus_ht: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SCAN PASS: 4 chains shift 5160 cycles each
   XCHECK PASS: 6 control outputs known from reset on (pix_in_ready, drop_out_valid, ...)
   PASS hold share 0.23 % is within 8.0 %
   PASS estimated B ECO of 20 cells is within 1000
   Utilization checks passed
   power_sources: 891 sources match build/flow/6_final.def

``lock`` was not applicable there, because the clone stood where sign-off
finds no locked copy of the limits to compare with. In the project's own
checkout it passed (``signoff-3``, and CI's function step). Every recorded
figure equalled ``runs/signoff.csv``.
