Run 27: the port hold stage on run 26's route
=============================================

Run 27 adds the port hold stage (``flow/6_2_hold.tcl``, ``PORT_HOLD=1``) between the ECO stage
and the final stage. It ran as ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clone of
commit 28466a2, in a copy of run 26's build folder. The stamps matched up to detailed routing,
so the flow ran again from the ECO stage (whose sources changed: its patch procedures moved to
``flow/patch.tcl``); the ECO stage ended with run 26's figures and swaps.

The ECO stage's drift
---------------------

In run 26 the ECO stage's log ended at setup at SS -771.3 ps and hold at FF +3.7 ps, and the
final stage then read +0.4 and -5.8 ps on the same wires. A probe read the ECO's saved database
in a new session with the ECO's own parasitics (``6_1_eco_before.spef``): +0.42 and -5.83 ps.
A second probe started from the routed database and made the kept swaps of the ECO's two lists,
one at a time, and read every step: it never left the fresh figures, and ended at +0.42 and
-5.83 ps. So the ECO session's timing drifts through the trial swaps that it makes and undoes,
from its first hold pass on; the cause inside the timer was not found. The ECO's hold decisions
after that point were taken on the drifted figures.

The stage
---------

The port hold stage reads the ECO's database in a new session, extracts it in a child session,
lists the hold endpoints under the 5 ps margin and buffers the port paths that miss hold. Its log
(figures from its own extraction, in ps):

============================  =========  =========  ==========
                              setup SS   hold SS    hold FF
============================  =========  =========  ==========
before the patch              +0.4       +4.4       -5.8
after the patch               +0.4       +21.6      +3.7
============================  =========  =========  ==========

Before the patch two endpoints at FF were under the margin: ``scan_in[3]`` to
``u_linear_layer.partial_held[0]/SI`` at -5.83 ps and ``scan_in[6]`` to
``partial_held[16]/SI`` at +3.72 ps. Two RVT buffers went in front of ``partial_held[0]/SI``
(+4.6 ps without their wires after the first, +16.0 after the second). The patch's route
stopped first at DRT-1231 on ``u_linear_layer.held_x[365]/SE`` (as in trial run 25), whose net's
wires came off, and the second route went from 33 violations to none in four iterations. The
stage took 3,164 s, most of it in the two routes.

Two earlier tries of the stage on the same database are in the commit history:

- The first (commit 764d646) found no port path: ``path_cell`` in ``flow/clock_patch.tcl``
  returns an instance for a top-level port too, so it listed ``scan_in[3]`` and patched
  nothing. The stage now asks the start pin whether it is a port. ``path_cell`` itself is
  unchanged, since the repair stage uses it and a change would run the flow again from the
  tree; the repair stage's delay-buffer pick and the ECO's clock rounds skip a port start only
  where the instance that it returns has no CLK pin or is no scan flop, which was not checked.
- The second (commit e52c7d8) buffered every port endpoint under the margin, ``scan_in[6]``
  too (three buffers). Its route kept ten violations through three routes of 60 iterations:
  shorts on M4 at y = 1.39 um, along the die's bottom edge from x = 99.7 to 111.8 um, between
  the port net of ``scan_in[6]`` and three other nets, with all their wires taken off before
  the third. The stage now buffers only endpoints that miss hold.

Sign-off
--------

The final report read setup at SS +0.4 ps and hold at FF +3.7 ps (``scan_in[6]``), hold at SS
+21.6 ps. The first sign-off run of run 27 (1,619 s) passed every check but slack, whose one
failing item was the pending row of run 26's hold miss, with nothing failing under it; hold at
FF was +5.0 ps in both modes, at TT +11.6 ps and at SS +21.6 ps. The row was removed (commit
d85fb11) and the sign-off run was made again on the same build; its result and the build
folder, with the final report's power, area and cell figures, were lost with their machine
before they were read. In the first run the own checks passed but the
lanes' stage spread and the stage slack report, which fail on lane 0 as in runs 24 and 26 (230.7
ps after placement; the report is run 26's, runs/26-stage-slack.txt, unchanged). CI on a clean
clone of commit 28466a2 with an empty HOME and THREADS=4 passed: 14 passed, 0 failed, 2,089 s.
The layout picture is runs/27-layout.png.
