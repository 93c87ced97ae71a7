Run 01: first placement of the full design
==========================================

The first complete RTL (two lanes, linear layer with a full-width three-stage matrix) was
synthesized and taken through global placement, scan stitching and repair_design at 909 ps.

.. table::

   ======================  ==================
   figure                  value
   ======================  ==================
   synthesized cells       99,861
   placed cells            121,432
   cell area               14,126 um2
   utilization             58.0%
   setup WNS at SS         -394.8 ps
   setup TNS at SS         -812 ns
   hold WNS at SS          19.6 ps
   ======================  ==================

Timing was taken with ideal clocks and before any timing repair. The failing paths ended in
the third matrix stage of ``u_linear_layer``, which alone synthesized to 54,876 cells against
a plan of about 14,000, with about 1,230 ps of logic in its worst stage.

Diagnosis and fix
-----------------

The third stage reduced all sixteen elements at once and formed three candidate results for
each (minus 0, p and 2p), for both the external and the internal matrix. The matrix was
rebuilt to work on half of the state per cycle, with sums kept unreduced up to one reduction
per element. That costs one matrix cycle per pass and about 2.6 cycles per compression in
the unit test of the engine (105.15 before, 107.78 after, LANES = 2). Run 02 shows the result.
