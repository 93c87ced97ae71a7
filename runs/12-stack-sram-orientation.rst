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

Detailed routing
----------------

Detailed routing then ran on run 12's global route, from the same checkout with the ECO stage
of commit 367f757 (the flow's other stages unchanged), on six threads so that a second run's
placement fitted beside it. It converged in 88 minutes (stage time 94 minutes, peak 35 GB):

.. table::

   ==========  ======  ======  ======  ====  ====  ====  ====
   iteration   0       1       2       3     4     5, 6  7
   ==========  ======  ======  ======  ====  ====  ====  ====
   violations  35,842  8,776   7,282   410   52    3     0
   ==========  ======  ======  ======  ====  ====  ====  ====

It left no routing violation and no antenna violation, with 967,567 um of wire. Extracted, the
routed layout had setup at SS -84.4 ps (TNS -2.45 ns, 195 endpoints) and hold at 10.7 ps at SS
and -1.1 ps at FF (one scan input), in func mode.

Parasitic correlation (``scripts/parasitic_correlation.tcl``, on this layout and its extraction):
on the 811 signal nets of the worst 100 setup paths, extracted wire capacitance was 1.337 times
the placement estimate in all and 1.087 times at the median net. On the 134 nets of 5 fF or
more, routing ran 8,748 um against an estimated 7,539 um (1.16 times) at 0.2076 fF/um against
the estimate's 0.1733 fF/um (1.20 times), 1.39 times the estimated capacitance in all. The data
delay of those paths was 1.065 times the estimate at the median (0.920 to 1.253). On run 10's
first-pass route the long nets had run 1.68 times their estimated length.

A trial of the stages from placement to global routing with the signal wire estimate scaled by
those factors (placement stage -27.0 ps, tree repair -62.1 ps, against its own, more pessimistic
estimate) was stopped at global routing to free memory for the ECO stage, so the change was not
judged and is not in the flow.

ECO stage
---------

The ECO stage swaps cells on the failing paths to a faster threshold voltage. The flavours
share outline and pins, so no wire changes and the extraction stays valid: 183 cells took setup
from -84.4 to -28.9 ps (TNS -0.52 ns). The stage's rerouting branch (slew, setup and hold repair
with new and resized cells, then a detailed-routing pass on the changed nets) did not work on
this layout:

- The router rerouted every net that had guides, over its existing wires, and counted 2.9
  million violations in its first pass at over 40 GB. Clearing the guides of the nets that keep
  their wires brought a trial with slew and hold repair alone (60 nets) to 491 violations at the
  same point.
- After the setup repair as well, the first pass still counted 1.8 million violations, with 151
  nets to route and the guides of the others cleared. The cause was not found.
- repair_design after the Vt swaps stopped with RSZ-0074 (no tree from the global routes for
  one net); ahead of them it ran.

So the stage now keeps the swaps alone, and the rerouting branch runs only with ECO_REROUTE=1.
After the swaps, 823 slew and load violations remain at SS and FF by the Liberty limits.

Sign-off
--------

The first ECO stage on this route made its swaps through the resizer, which dropped the detailed
wires of the swapped cells' nets: the final layout had 444 multi-pin nets without wires, found
by the lane stage check's annotation test, and its sign-off run was stopped. The stage now makes
the swaps by swapMaster and fails on any routed net without wires (commit 901c23c). The layout
from it (``make`` stages 6_1 and 6_final and the GDS, from a copy of this build folder, since the
first sign-off run still held the original) went through the whole ``signoff run --record``, which ended SIGNOFF FAIL:

- passed: lock, size, structure, bench, design, placement, coverage, grid, equiv, mutants,
  parasitics, corners, rtl, gatesim, macros, power, ir, clocks, constrained, sdc, goals (rtl, ir
  and clocks were reported as failed only because their old pending rows were still listed);
- open: routing (the check's own rule check, which the router's report does not match: corner
  spacing 9,374 on M3, 3,687 on M4, 1,267 on M2, and 14 other rule items);
- open: slack (setup at SS -28.9 ps, 40 endpoints, TNS -0.52 ns; hold at FF -0.07 ps at scan_in[3]),
  electrical (820 pins over 320 ps at SS, worst 6.8 ns at the clock gates' test-enable pins),
  drc (14 M2 shapes missing from the GDS; V1.M2.EN.2 on 26,685 vias, M3.S.6 3,166, M2.S.6 519,
  V1.S.3 21, M4.S.2 4, M2.S.2 2) and lvs (the 14 shapes; no short, no open);
- failed: crossings in shift mode (core_rst_n into 908 registers through the test-mode bypass of
  the reset synchroniser). With that crossing listed for shift mode, ``--only crossings`` passed.

Own checks on that layout: lane stage spread 52.7 and 85.1 ps (met), SLVT 5.4%, floorplan,
regions and cell count (93,472 cells) pass; fanout fails (86 and 48 sinks on two registers that
drive the cloned clock gates' enables). core_clk skew at SS 66.2 ps, hclk 16.7 ps.

What is open
------------

- The ECO stage cannot yet add or resize cells on a routed layout (section ECO stage), so setup
  (-28.9 ps), the one hold miss at FF and the slew and load violations stay.
- Setup at global route is -37.5 ps before the stage's repairs and -52.4 ps after them, against
  the 30 ps within which detailed routing is worth starting. The incremental reroute after the
  setup repair loses about 24 ps.
- The enable-net buffering after the cloning is judged at the tree only; run 12 itself did not
  have it.
