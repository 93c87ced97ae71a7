Run 17: the rerouting ECO with the whole die routed again
=========================================================

Run 17 is commit 3310b10 on run 14's build folder (release 1.0), ``make signoff THREADS=8
SIGNOFF_ARGS=--record``, which ran again only the ECO stage and what follows it. It decides
whether the ECO stage's repairs keep their gain once routed, when the router may move every net.

Change (commit 3310b10)
-----------------------

Runs 15 and 16 routed only the nets that the repairs touched, and the nets beside them, over the
other nets' kept wires; the router cannot move a net without guides, and 35 and 36 violations
stayed on the same pairs of nets. In run 17 the stage takes the detailed wires off every signal
and clock net after the repairs (95,468 nets) and keeps every net's global route, the touched
ones from the incremental global route, so the detailed router routes the die as in the routing
stage. The extracted new route then gets a second round of threshold-voltage swaps. The
rerouting branch was on by default in that commit.

Figures
-------

The repairs are those of runs 15 and 16 (the stage repeats exactly at eight threads): 353 Vt
swaps (-45.0 to -23.5 ps at SS), 16 tie cells, 113 slew buffers in 119 nets, 93 cells resized and
35 pin swaps for setup (+2.2 ps on the resizer's estimate), 5 hold buffers.

========================================  ==========================================
step                                      result
========================================  ==========================================
detailed route of the whole die           37,116, 9,126, 7,624, 497, 49, 21, 11, 11 and
                                          0 violations; 74 minutes at six threads,
                                          peak 37.0 GB
extracted, before the second swaps        setup at SS -45.0 ps (TNS -2,487 ps), hold at
                                          FF 4.4 ps; 40 slew and load violations
second Vt swaps on the new route          80 cells; setup at SS -32.6 ps (TNS -261 ps)
sign-off: slack                           setup at SS -32.6 ps in func mode, 25 of
                                          22,815 endpoints, TNS -0.26 ns; hold met,
                                          4.4 ps at FF
sign-off: electrical                      17 pins over the 320 ps slew limit at SS, 5 at
                                          TT and 35 at FF (129, 91 and 87 in run 14);
                                          the worst 0.338 ns, on clock-gate SE pins
sign-off: the rest                        26 checks passed, drc, lvs and routing among
                                          them; SIGNOFF OPEN on slack and electrical
own checks                                15 steps passed: scan shift through all 16
                                          chains, SLVT share 5.4%, lane stage spread 53.4
                                          and 77.2 ps, cell count 93,929 (12,649 um2)
========================================  ==========================================

The repairs cleared 112 of the 129 slew pins. 13 of the 17 left at SS are SE pins of lane 0's
clock gates, 0.1 to 17.7 ps over the limit, and 4 are logic inputs up to 5.3 ps over; repair_design
had buffered from estimated wires and left 13 violations on its own estimate. The SE pins have
nearly the same slews at FF (0.337 ns at the worst), as wire-dominated transitions would, so 35
pins are over there, clock-gate SE pins of the linear layer among them.

The new route gave back the setup that the repairs had gained. The resizer's +2.2 ps counted
the old wires and none on the new nets; on the new route setup came out at -45.0 ps before the
second swaps. The worst paths are still the family of runs 14 to 16
(``u_linear_layer.partial_held[1]`` copy 1 to ``u_linear_layer.gen_operand[0].operand_q``); in
run 14's layout that path ran about 130 um, from the linear layer's adder (x 23 to 48 um, y 28 to
36 um) to ``operand_q[2]`` at x 116 um, y 91 um. Routing only the touched nets did not converge;
routing every net did, in 74 minutes, but loses the estimate's gain. Release 1.0 stays the
better result on slack, so the rerouting branch is off by default again (commit 716c132).

What the paths lose to the derates
----------------------------------

The same worst path timed again from run 17's sign-off database and SS parasitics with the 5%
early and late derates set to 1.0 has +46.9 ps of slack, against -32.6 ps with them. Its data
path takes 805 ps, its launch clock 395.8 ps through the cloned clock gate
``u_linear_layer.u_partial_gate.u_icg`` copy 2 and two buffers below it, and its capture clock
387.9 ps on the ungated register tree: 7.9 ps of skew against the path before the derates and
47 ps with them. The tree builder puts the 720 clock gates on one tree and the 2,146 ungated
registers on another (its log: "Clock net core_clk for macros has 720 sinks", "core_clk_regs for
registers has 2146 sinks"), and the two share only the clock port, so no reconvergence credit
takes back the derate on about 390 ps of each clock branch (run 14's tree-stage log; run 17
keeps that tree). The 48 ps of skew that run 14's record gave for these paths are thus 8 ps of
skew and 40 ps of derate on branches that share nothing.

What is next
------------

- The repairs of the ECO stage belong at global route, where rerouting is cheap (run 18).
- Setup: less clock insertion delay on the branches that such paths take, or a tree whose
  gated and ungated branches share their upper levels, so that the derate on them is credited
  back. On run 14's tree 673 of the 720 clock gates drive two levels of tree buffers (about
  55 ps at SS), even those with two to four sinks.

Excerpts of the sign-off reports are in 17-excerpts.txt and the layout in 17-layout.png.
