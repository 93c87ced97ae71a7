Run 26: the delay-buffer pick before routing
============================================

Run 26 moves run 25's clock patch from the routed database to the repair stage
(``DELAY_BUFFER_PICK=1``, ``flow/clock_patch.tcl``): between setup and hold repair, each of the
tree builder's delay buffers on the clock path of a start flop of a path still under 0 is judged
with its delay set to 0 at SS and FF, and it comes out where setup gains and the worst hold
slack is no worse. It ran as ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clone of
commit 504accf, in a copy of run 24's build folder. The stamps of every stage up to the tree
matched, so the flow ran again from the repair stage on; those stages are run 24's.

The flow took 8,137 s from the repair stage to the views, 4,034 s of it in the detailed routing stage,
and the sign-off run 1,939 s. Sign-off ended SIGNOFF OPEN: every check passed but slack, whose
one miss is listed in signoff/pending. The own checks passed but the lanes' stage spread and the
stage slack report, which fail on lane 0 as in run 24.

The pick
--------

At the repair stage after setup repair, in ps at SS with the placement estimate (before
-110.7 / -5,466.5, hold at SS -47.6, before hold repair):

==========================  ======================  ===========
delay buffer at 0           setup WNS / TNS         decision
==========================  ======================  ===========
``delaybuf_82``             -86.5 / -3,837.5        taken out
``delaybuf_81``             -82.2 / -3,826.7        taken out
``delaybuf_80``             -82.2 / -3,826.7        kept
``delaybuf_118``            -109.0 / -5,294.2       kept (hold -54.5)
``delaybuf_117``            -126.0 / -6,441.2       kept (hold -71.5)
``delaybuf_90``             -82.2 / -3,629.6        taken out
``delaybuf_16``             -82.2 / -3,715.4        kept
``delaybuf_4``              -82.2 / -3,621.1        taken out
``delaybuf_35``             -82.2 / -3,555.8        taken out
==========================  ======================  ===========

Five buffers came out in one round, two of the three in front of the gate clone of
``u_linear_layer.partial_held[1]`` among them, and the stage ended at -82.6 / -3,949.3 after
hold repair (run 24: -111.7 / -5,966.8).

Timing by stage
---------------

At SS in func mode, in ps, as WNS / TNS. Hold is at FF from detailed routing on.

==================  ======================  ======================
stage               run 24                  run 26
==================  ======================  ======================
tree and repair     -111.7 / -5,967         -82.6 / -3,949
global route        -47.2 / -1,874          -40.3 / -1,814
  first repair      -45.7 / -660.2          -24.3 / -381.2
  scaled slew       -48.5 / -1,711.5        -81.7 / -11,987.0
  second repair     -60.9 / -3,523.2        -27.3 / -594.2
  end of stage      -62.5 / -3,842.5        -28.0 / -617.4
extracted           -77.7 / -4,977.2        -33.1 / -572.5, hold -9.8
ECO                 -49.2 / -996.2          +0.4 / 0, hold +3.7
final (sign-off)    -49.2 / -996.2          +0.4 / 0, hold -2.0
==================  ======================  ======================

Global routing ended with no overflow and detailed routing with no violation. The ECO stage
swapped 113 cells and 15 flops to a faster Vt, 44 cells to a slower Vt for hold and one clock
buffer. Its own extraction then read hold at FF +3.7 ps, with two paths left under its 5 ps hold
margin. The flow's final report, after fill, read -5.8 ps at FF, and the sign-off run -2.0 ps,
on one endpoint: ``scan_in[3]`` to ``u_linear_layer.partial_held[0]``'s scan input, through
the port buffer ``input17257`` (already swapped to RVT by the ECO stage for hold). The capture
clock arrives 26.3 ps after the port budget's reference pin at FF.

Sign-off figures
----------------

From the sign-off run: setup at SS +0.42 ps (from ``u_linear_layer.partial_held[1]`` to
``gen_operand[1].operand_q[30]``), hold at FF -2.01 ps (1 of 22,609 endpoints), hold at TT
+2.9 ps and at SS +7.1 ps, power 65.94 mW, cell area 12,740 um2, 94,460 placed cells (LVT
77.3%, SLVT 7.0%), worst slew at SS 0.28 ns, core_clk port skew 25.9 ps at SS. Clock arrival on
the final layout (build/flow/reports/clock_final.txt): core_clk skew 71.9 ps at SS over all
9,840 pins, 33.5 ps over the ungated registers. The layout picture is runs/26-layout.png and the
lane stage report runs/26-stage-slack.txt.

Lane stage spread
-----------------

Lane 0's spread is 212.8 ps on the final layout (worst stage 6 at 10.5 ps, best stage 10 at
223.4 ps), against 100 ps; lane 1's is 53.2 ps. Placement, and so the 230.7 ps spread there, is
run 24's. Both lanes have the same RTL and register counts within one; lane 0's stages 9 and 10
are 57 and 162 ps faster than lane 1's at placement with ideal clocks, so the difference comes
from synthesis or placement of the same logic, and its cause was not found.

Open
----

- The hold miss of 2.0 ps at FF at ``scan_in[3]``. The ECO stage's clock rounds judge a clock
  buffer swap by the design's worst hold and setup slack, so a swap that helps only this endpoint
  is not made while another path is worse; it was not run with a rule that judges the endpoint.
- Lane 0's stage spread.
- The ECO stage's own extraction reads hold at FF 9.5 ps better than the final report on the
  same wires; the cause was not investigated.
