Run 25: a clock patch on run 24's routed database (trial)
=========================================================

Run 25 tries the ECO stage's clock patch (``CLOCK_PATCH=1`` in ``flow/6_1_eco.tcl``) on run 24's
layout, to mend the setup miss that run 24's record traces to the tree builder's delay buffers.
It ran in a copy of run 24's build folder, in which every stage before the ECO stage had the
same inputs (the stamps of those stages matched), with ``make signoff THREADS=8`` and the patch
on. The ECO stage did not end, so there was no sign-off run, and the trial has no row of final
figures. The patch is off by default.

The patch
---------

Each delay buffer (``delaybuf_*``) on the clock path of the start flop of a path under 0 at SS
is judged with its delay set to 0 at both corners (``set_assigned_delay``), one at a time, in up
to four rounds. It comes out when setup improves and hold stays at or above the hold margin or no
worse: its loads join the net that drives it. A hold miss under the margin on a path from an
input port then gets an RVT buffer in front of the flop. Only the changed nets are routed again.

On run 24's route, with the ECO stage's own extraction, in ps at SS (hold at SS and FF):

====================================  ==================  ================
step                                  setup WNS / TNS     hold SS / FF
====================================  ==================  ================
routed, before the ECO                -77.7 / -4,977.2    -15.6 / -11.2
``delaybuf_82`` at 0                  -53.5 / -1,623.1    -15.6 / -11.2
and ``delaybuf_81``                   -37.2 / -945.5      unchanged
and ``delaybuf_80``                   -37.2 / -874.9      unchanged
``delaybuf_117`` or ``_118`` at 0     -67.6 or -49.4      -37.1 or -18.9
and ``delaybuf_35`` (round 2)         -37.2 / -853.4      unchanged
====================================  ==================  ================

Four buffers came out: the three in front of the gate clone of
``u_linear_layer.partial_held[1]`` and ``delaybuf_35``, in front of the gate clone that clocks
a copy of ``partial_held[0]``. The two at the root of the register tree (``delaybuf_117`` and
``_118``) stayed, since hold fell without them. The slack after the four came out was read
before the changed nets were routed. No path from an input port was under the hold margin
before the swaps, so no hold buffer was placed; run 24's hold miss at ``scan_in[3]`` appears
only after the ECO's swaps and the final extraction.

A probe of the same selection on run 24's final database (after its swaps) read -11.1 / -22.9 ps
with the same buffers at zero delay. The remaining paths end at
``u_linear_layer.gen_operand[1].operand_q[0]``, ``[4]``, ``[30]`` and ``[3]``, with long wires at
their last two cells (an OR5x2 on 13.6 fF, an OAI21x1 on 15.0 fF with 170 ps of slew).

The patch's route
-----------------

The route of the patch runs the detailed router over the whole die with the other wires in
place. Its first pass took about 15 minutes at 6 threads and 34 to 37 GB.

- The first route stopped with DRT-1231 at ``u_linear_layer.held_x[365]/SE``, on a net that the
  patch did not touch. Its wires were taken off and the route ran again.
- The second route went from 29 violations to 1 in three iterations and kept that one through
  its 60th: a short on M6 at (123.589, 51.136) to (123.706, 51.168) um between the rerouted leaf
  net ``clknet_leaf_164_core_clk`` and ``net23512``.
- With the wires of both nets taken off, the third route ended with the same short at the same
  place. The fourth was stopped. Both nets keep their global routes, which is the likely reason
  that each route finds the same spot; routing both again globally was not tried.

A stage that leaves a routing violation fails, so the trial stopped there, about 1 h 45 min into
the ECO stage. Neither the swaps after the patch, nor the final extraction, nor the sign-off run
were run on the patched layout.

Lane stage spread
-----------------

Run 24's lane 0 spread (168.4 ps on the final layout) comes from stage 10, whose worst path has
173.7 ps of slack, against 5.3 ps at stage 2. It is there at placement already: lane 0's stages
spread over 230.7 ps there (stage 1 at 7.8 ps, stage 10 at 238.6 ps, ideal clocks), and lane 1's
over 74.6 ps. The clocks of the worst stage 10 paths in the two lanes arrive within a few ps of
each other on the final layout, so lane 0's stage 10 logic is faster after synthesis and
placement, not clocked differently.

A probe of a routed lane power recovery on run 24's final database (the lane registers' fan-in
cones, one Vt slower where a cell keeps 50 ps) swapped 699 cells in 12 rounds but left lane 0's
stage 10 at 173.7 ps and its stage 9 at 125.5 ps. It also left setup at SS at -546.8 ps and at FF
at -299.0 ps; the cause was not found. It was not put into the flow.

Other changes
-------------

The flow's stamps now name their files relative to the checkout, so a build folder serves a
checkout at another path. Before, every stage ran again there.

Open
----

- The clock patch's route, with the short above; rerouting the two nets globally before the
  detailed route is the next thing to try.
- Setup and hold of main's layout, as in run 24 (signoff/pending).
- Lane 0's stage spread, which stands from placement on.
