Run 12: every stack SRAM facing east
====================================

Run 12 tests one change against run 11: the stack SRAMs ST1, ST3 and DF turned from R0 to MY,
so that all five stack SRAMs face their pins east. Each channel between two SRAMs then carries
the pins of one SRAM, and ST3 and DF face the logic to their east. Run 11's global route had
overflowed at the channel mouths, where both SRAMs of a row faced their pins, and its detours
had taken setup to -226.8 ps. The run is commit fa8c0f5 with that change in its floorplan
stage, on a fresh clone and an empty build folder, with ``make -C flow cts`` and ``route`` on
eight threads. Detailed routing was stopped before it began. The change is commit 100f110.

Figures
-------

.. table::

   ======================================  ===============  ===============
   figure, SS unless noted                 run 11           run 12
   ======================================  ===============  ===============
   setup WNS after placement and recovery  -3.9 ps          -10.0 ps
   placed cells                            84,236           84,503
   clock gates after cloning               839              720
   setup WNS after the tree                -61.3 ps         -274.5 ps
   setup WNS after the tree's repair       -25.9 ps         -25.1 ps
   hold WNS after the repair, SS / FF      24.9 / -0.4 ps   33.7 / 15.0 ps
   hold buffers                            113              4,240
   core_clk skew after the repair          62.2 ps          46.0 ps
   hold misses: scan / SRAM / functional   356 / 393 / 410  289 / 327 / 344
   overflowed edges at global route        69               0
   setup WNS at global route               -226.8 ps        -37.5 ps
   setup TNS at global route               -186.7 ns        -3.0 ns
   hold WNS at global route, SS / FF       -4.6 / -17.9 ps  33.5 / 6.7 ps
   wire length                             1,142,721 um     1,143,460 um
   lane stage spread after the repair      42.6 / 82.8 ps   62.5 / 75.1 ps
   ======================================  ===============  ===============

Global routing took 26 minutes and its overflow reached zero after 21 of its 30 congestion
iterations. The stage's repairs then took setup to -28.2 ps (TNS -0.35 ns) and, after the
legalization and incremental reroute of the new cells, to -52.4 ps (TNS -2.3 ns), with hold at
32.5 ps at SS and 4.4 ps at FF; the reroute of run 11 had cost 24.8 ps in the same way. Setup is within 40 ps of the period before the stage's repairs, and hold is met at
both corners before any hold repair there. core_clk skew after the tree meets the 50 ps aimed at
(ungated 35.2 ps, gated 37.7 ps, SRAM clock pins 16.2 ps).

After the tree, setup was -274.5 ps on the enable pins of the 46 copies of the linear layer's
second clock gate, whose enable net reached all of them unbuffered. The repair stage mended it,
and the tree stage now buffers the enable nets right after the cloning (commit dbba9af): on this
run's placement that took setup after the tree to -59.9 ps. The hold repair placed 4,240
buffers and met hold, where run 11's stopped after 113 (RSZ-0064) with -0.4 ps left at FF; why the
two runs differ so much was not traced.

Lane 1 is still placed in two parts (``12-units.png``), and its stage spread after placement is
104.7 ps (lane 0 96.4 ps), 75.1 ps after the tree's repair with ideal clocks.

What is open
------------

- Detailed routing, the ECO stage, fill, GDS and sign-off were not run on this layout.
- Setup at global route is -37.5 ps before the stage's repairs and -52.4 ps after them, against
  the 30 ps within which detailed routing is worth starting. The incremental reroute after the
  setup repair loses about 24 ps.
- The enable-net buffering after the cloning is judged at the tree only; run 12 itself did not
  have it.
