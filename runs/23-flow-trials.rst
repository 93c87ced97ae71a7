Run 23 trials: slew repair on wires scaled as extracted
=======================================================

Run 22 (runs/22-release-candidate.rst) missed the slew limit on one net and the lanes' stage
spread on lane 0. The causes were read on run 22's databases, and the slew repair was changed and
tried from run 22's tree (stage 4_2) at six threads, each trial in a build folder of its own.
Figures are at SS in func mode, in ps.

Slew: cause
-----------

- The 7 pins over the limit at SS are the loads of ``net10760``: a BUFx10 at (112, 69) um,
  made by the placement stage's repair, drives 26 AO22, AO221 and AO32 inputs spread over
  (72 to 104, 59 to 89) um. The driver's own slew is 17 to 38 ps, so the slew at the loads is
  the wire's.
- The global route's estimate (the platform's layer resistance and capacitance) gave the net
  24.3 fF of wire and 216 ps at its worst load. Extracted, it has 31.9 fF and 345 ps: the wire's
  part of the slew grew from 177 to 327 ps (1.84 times). The slew repair at global route aims at
  256 ps (a margin of 20%), so it left the net whole.
- Over the 1,340 nets whose extracted slew is over 150 ps, extracted slew against the global
  route's estimate has a median of 1.12 and a 90th percentile of 1.28. Driver-limited nets gain
  about a quarter (one at 250 ps ended at 315 ps), wire-limited ones up to 1.6 to 2 times.
- Rescaling the global route's layer values in a probe session gave, for the same nets (final
  against scaled estimate):

  ===================  ==========  ===============  =======  ====================
  scale (R, C)         median      10th to 90th     worst    nets over 307 ps
  ===================  ==========  ===============  =======  ====================
  1.0, 1.0 (platform)  1.12        0.98 to 1.28     1.63     0
  1.4, 1.3             0.88        0.75 to 0.98     1.07     70
  1.5, 1.15            0.94        0.78 to 1.07     1.30     38
  1.8, 1.0             0.99        0.76 to 1.16     1.36     48
  ===================  ==========  ===============  =======  ====================

  Only 1.4 in resistance and 1.3 in capacitance never reads more than 7% under the extracted
  slew, so the option ``SLEW_RC_SCALE="1.4 1.3 4"`` judges the slew repair on that view, to
  4% under the 320 ps limit (307 ps).

Slew: trials
------------

Both trials start from run 22's tree (stage 4_2) with run 22's options and
``SLEW_RC_SCALE="1.4 1.3 4"``; their global route before the repairs equals run 22's
(-22.9 / -800.7). Figures are WNS / TNS; buffers are those of the slew repairs.

===== ========================================= ================ ================ ==========
trial slew repair in the scaled view            after first      end of stage     buffers
                                                setup repair     5_1
===== ========================================= ================ ================ ==========
22    none (run 22)                             -15.7 / -153.0   -16.7 / -178.5   291 + 2
M     every round, margin 4% (307 ps)           -21.0 / -186.9   -24.8 / -300.5   524 + 20
M10   every round, margin 10% (288 ps)          -19.8 / -252.8   stopped          664 + 32
N     after the first setup repair, then        -15.7 / -153.0   -20.5 / -171.9   291 + 210
      setup repaired again (commit 9353c3c)                                       + 12
===== ========================================= ================ ================ ==========

In trial M the first slew repair, ahead of the setup repair, buffered 304 nets in the scaled
view where run 22 buffered 158, and setup ended 8.1 ps worse than run 22's. Trial N keeps the
first repair in the platform's view, so its first setup repair equals run 22's. Its repair in the
scaled view then buffered 150 nets and took setup to -66.7 / -5,656.8 ps, and a second setup
repair brought it back to -20.5 / -171.6 ps. Two rounds on the rerouted wires left no pin over
307 ps in the scaled view. Trial N's flow is run 23's stage 5_1 (runs/23-release.rst).
Neither trial was routed in detail: trial M's detailed route was stopped in its first iteration
to leave the memory to run 23.

Lane 0's stage spread: cause
----------------------------

Lane 0's stage 10 (``u_cube.gen_canonical.low_q`` to ``u_cube.result``) has 136.1 ps on run
22's final layout, against 6.1 ps for its stage 2, a spread of 130.0 ps. The placement stage's
power recovery swaps the cells of a stage to slower Vt flavours only while they keep 80 ps, and it
left stage 10's borrow chain (four AND3x1, a NOR3x1, an AND5x1, a NAND2x1) in LVT: those cells
have 52.9 to 56.9 ps at placement, because the same chain also drives lane 0's result forward,
without a register, into the partial-round sum of the linear layer (the worst path through
``_078141_`` ends at ``u_linear_layer.partial_held[5]``, 56.9 ps). The cells only on the way
to the result registers are RVT already (AND2x2, AO21x1, AND2x2, INVx1, the smallest of each).
Lane 1's result feeds no such path, and its stage 10 has 37.9 ps. Slowing stage 10 of lane 0
would cost the partial-round path, which is among the worst of the block; the spread of lane 0
is left as it is, and the miss stays listed.

ECO: a larger margin for the Vt swaps
-------------------------------------

The ECO stage's resizer picks its Vt swaps to a setup margin of 5 ps. On run 22's routed
database with a margin of 15 ps it swapped 488 cells instead of 273 and ended at -25.0 ps
against -24.9 ps: the worst paths have no slower cell left to swap. The margin stays at 5 ps.
