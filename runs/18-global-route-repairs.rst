Run 18: the tie and slew repairs in the flow
=============================================

Run 18 is commit 716c132 from run 14's clock tree (stage 4_1 of release 1.0's build folder). It
decides whether the repairs that the ECO stage made on run 14's route (runs 15 to 17) serve
better where rerouting is cheap, before detailed routing.

Changes (commit 716c132)
------------------------

- The repair stage after the tree (4_2) gives each tie load its own tie cell
  (repair_tie_fanout), after a detailed-placement pass: without one in the session the tie
  repair stopped on a division by zero in the placer (run 15's record). It then estimates the
  wires again, since the resizer stopped on the new nets (EST-0104) without that.
- The global-route stage (5_1) frees scan_en and test_mode around its repair_design, whose
  leaves to the clock gates' SE pins were 95 of run 14's 129 slew pins, and runs repair_design
  again after the setup repair, over the cells that it added and moved.
- The ECO stage's rerouting branch is off by default again (run 17).

Stages 4_2 and 5_1 ran by hand at four threads, 5_2 at six (``STAGE=... openroad ...
flow/STAGE.tcl``, as the flow's Makefile runs them), on the sources of commit 716c132. Their
databases then went into a clone of that commit with run 14's stages up to 4_1, and ``make
signoff THREADS=8`` ran the ECO stage and what follows.

Figures
-------

==============================================  ===================  =====================
stage: SS setup WNS / TNS, hold (worse corner)  run 14               run 18
==============================================  ===================  =====================
tree repair (4_2)                               -14.8 / -146, 14.9   -14.8 / -146, 14.9
global route, before its repairs                -34.5 / -2,863, 7.9  -33.8 / -2,929, 7.2
global route, after repair_design and setup     -38.3 / -4,812, 1.5  -28.7 / -828, -18.4
global route, rerouted (stage end)              -51.9 / -5,979, 1.5  -39.5 / -1,573, -18.4
==============================================  ===================  =====================

At global route repair_design found 156 slew and 2 capacitance violations (294 buffers in 152
nets) with the scan controls free, and after the setup repair 12 more (17 buffers in 11 nets).
Timed at the stage's end with the scan controls held, as sign-off holds them, one pin was over
the slew limit on the global routes, against the three scan-enable leaves and the tie net of
run 14. Global routing had no overflow.

Setup at the stage's end is 12.4 ps better than run 14's and TNS a quarter of it. Hold at FF went
to -18.4 ps on 41 endpoints during the setup repair, which made 467 Vt swaps and resized 101
cells: 28 misses are on D inputs of the linear layer's value registers, on paths of two to
four cells of about 6 to 20 ps each at FF, and 13 on scan inputs from a chain neighbour (11 of
them in the linear layer), through one to three buffers.

A trial with hold repair at the end of the stage (5 ps margin, scan_en free) inserted 66 hold
buffers and met hold at both corners on its estimate, but after the reroute setup was -91.4 ps:
``gen_lane[0].u_lane.u_cube.result[27]`` into ``u_linear_layer.held_total[66]`` through an
INVx1 that drove 27.6 fF at 359 ps of slew. It is not in the commit; the flow repairs hold after
the tree and, when it reroutes, in the ECO stage.

Detailed routing and sign-off
-----------------------------

Detailed routing converged: 36,588, 8,759, 7,348 and then down to no violation (80 minutes at six
threads). On the extracted route the ECO stage read setup at SS -62.3 ps (TNS -5,143 ps) and hold
at FF -12.3 ps; its 341 Vt swaps took setup to -24.1 ps (TNS -233 ps), and it counted 3 slew and
load violations, against 129 pins at SS in run 14. The sign-off run ended SIGNOFF OPEN with 26
checks passed (drc, lvs and routing among them) and two open:

==============  ============================================  ======================================
check           run 14 (release 1.0)                          run 18
==============  ============================================  ======================================
electrical      129 pins over at SS, 91 at TT, 87 at FF       3 at SS, 1 at TT, 1 at FF
setup at SS     -23.5 ps, 10 endpoints, TNS -0.11 ns           -24.1 ps, 23 endpoints, TNS -0.23 ns
hold            met, 3.3 ps at FF                             -12.3 ps at FF (32 endpoints), -5.4 ps
                                                              at TT (6), in func and shift mode
==============  ============================================  ======================================

The worst slew pin (0.350 ns at SS) is ``_078686_/B``, the one pin over the limit at global route
already: the net of ``u_linear_layer.partial_held[9]``'s fanout buffer from the cloning stage, a
BUFx6f with six loads from x 91 to 202 um, which neither repair_design pass changed. The worst
setup paths are still run 14's family, and paths from ``u_linear_layer.partial_held[2]`` into
the linear layer's value registers join them. The hold misses are the global-route stage's, on
the same endpoints (``u_linear_layer.gen_context[0].gen_element[0].value[27]`` SI at the worst).
core_clk skew on the final layout is 87.1 ps (gated registers up to 466.0 ps at SS), against
71.7 ps in run 17 on the same tree.

The own checks passed on the same layout (15 steps of ``make signoff``): scan shift through all
16 chains, reset state, SLVT share 5.2%, lane stage spread 54.4 and 87.2 ps, fanout, floorplan,
regions, cell count (93,801 cells) and both hand-off reports. Cell area 12,634 um2, power 90.0 mW
at TT, wire length 966,040 um. Excerpts are in
18-excerpts.txt and the layout in 18-layout.png.

What is next
------------

- Hold after the global-route stage: repair it in the ECO stage without a new route of the
  whole die, or keep the global-route setup repair from taking hold below its margin. The hold
  repair tried at that stage cost 52 ps of setup through one net whose slew it left at 359 ps;
  repair_design after it, before the reroute, would see that net.
- The one fanout-buffer net that no repair changed.
- Setup, as in run 17's record: the derates on clock branches that share only the port.
