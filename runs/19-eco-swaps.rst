Run 19: flip-flop, hold and clock-buffer swaps in the ECO stage
===============================================================

Run 19 is commit bf35c6c on run 18's build folder: ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` ran the ECO stage again, since its script changed, and everything after
it. The stages up to detailed routing are run 18's (run 14's up to the tree, 4_2 and 5_1 by hand
at four threads, 5_2 at six). It decides what the ECO stage can close on a routed database by
swapping cells between flavours, which keeps every wire.

Causes, read from run 18's sign-off
-----------------------------------

Run 18 ended with setup at SS -24.1 ps on 23 endpoints, hold at FF -12.3 ps on 32 endpoints and
three pins over the slew limit at SS. The reads below were made with OpenSTA on run 18's final
database and sign-off parasitics, one corner a session.

- Setup: 21 of the 23 failing paths start at one of two flip-flops,
  ``u_linear_layer.partial_held[1]`` copy 1 and ``u_linear_layer.partial_held[2]``, and end in
  lane 0's operand registers or the linear layer's value registers; the other two run from
  ``u_linear_layer.gen_operand[1].operand_q[2]`` into lane 1's operand registers. Every combinational cell on them was SLVT already, but every flip-flop was
  LVT: the flow's don't-use list holds the scan flops (SDF*), so no resizer pass ever picks one.
  In a trial, those two start flops as SLVT (SDFHx1, same outline and pins) went from -24.1 and
  -22.4 ps to -7.9 and -6.0 ps (clock to output about 69 ps at LVT, 54 ps at SLVT); with the end flops
  of all failing paths swapped as well, two rounds left one path at -1.5 ps.
- Hold: the worst misses run from an ungated flop or a clock gate's flop on an early branch into
  a flop behind another clock gate, through one to four cells, often into a scan input (SI). In a
  trial, their start flops as RVT took the worst from -12.3 to -4.6 ps; the rest of the paths'
  cells were one to three buffers and gates, each a few ps slower as RVT.
- Slew: ``_100176_/A2`` (0.325 ns, INVx2 LVT) and ``_097627_/B`` (0.324 ns, OR3x1 LVT) meet the
  limit with their drivers as SLVT (0.301 and 0.282 ns). ``_078686_/B`` (0.350 ns) is the far load
  of ``u_linear_layer.partial_held[9]``'s fanout buffer, a BUFx6f already SLVT, 73 um away from
  it while the other five loads lie within 33 um; in its place a BUFx8, BUFx12f, BUFx16f and
  BUFx24 gave 0.339, 0.327, 0.322 and 0.318 ns, so only a buffer on the wire mends it.

Changes (commit bf35c6c)
------------------------

After the resizer's Vt swaps (picked in a session of their own, as before), the ECO stage makes
swaps of its own by swapMaster, each one Vt step (RVT, LVT, SLVT), and writes them to
build/flow/reports/6_1_eco_swaps.txt:

- setup: the scan flops at both ends of every failing path one step faster; a swap stays if the
  flop's own worst setup slack rises and its hold slack stays at 5 ps or above, or no worse than
  before;
- setup that is left: the clock buffers between a failing path's start flop and its clock gate
  one step faster, and the leaf buffer of its end flop one step slower; a swap stays if the worst
  setup slack rises, the total negative slack does not grow, and the worst hold slack stays at
  5 ps or above, or no worse than before;
- hold: along each path under the 5 ps hold margin, its start flop, its cells and its end flop
  one step slower until the path meets the margin; a swap stays if the cell's worst hold slack
  rises and its worst setup slack stays at 10 ps or above, or no worse than before; then the
  clock buffers of those paths the other way round, judged like the setup ones with the roles of
  setup and hold exchanged;
- slew: the driver of each pin over the limit one step faster, if its hold stays at the margin.

The slack it judges by is the ECO's own extraction with the flow's Liberty at SS and FF, which
equalled sign-off's figures in run 18 (setup -24.1 ps, hold -12.3 ps at both).

With ECO_PATCH=1 the stage also puts a buffer halfway between the driver and each pin that
stays over the slew limit with its driver at the fastest Vt, before any swap, places only the
new buffer, takes the wires off the two nets and routes again. It is off by default: on run
18's route the router's first pass stopped ten minutes in on a pin without access point
(DRT-1231, the SE pin of ``u_linear_layer.gen_context[3].gen_element[15].value[15]``, on the
scan-enable net ``net13227``); with that net's wires taken off too, the second pass went from 75
violations to 26, 18 and 17 in four iterations and kept 17 to its last iteration (the 60th), all
shorts and end-of-line keep-outs between the two patched nets and wires that it kept (report
``6_1_eco_patch_drc.rpt``, not kept). The two passes took 57 minutes at six threads and a peak
of 35 GB.

Figures
-------

ECO stage (build/flow/logs/6_1_eco.log), SS setup WNS / TNS and FF hold WNS, in ps:

=============================================  ====================  ==========
step                                           setup (SS)            hold (FF)
=============================================  ====================  ==========
extracted route                                -62.3 / -5,143        -12.3
341 resizer Vt swaps                           -24.1 / -233          -12.3
25 flops one Vt faster (24 and 1 in 2 rounds)  -1.5 / -1.5           -12.3
2 clock buffers (setup)                        +1.3 / 0              -12.3
79 cells slower, 6 clock buffers (hold)        +1.3 / 0              +2.3
2 slew drivers faster                          +1.3 / 0              +2.3
=============================================  ====================  ==========

The hold swaps are 36 flops and 24 BUFx2 hold buffers from LVT to RVT and 19 gates; the clock
swaps are one gated-subtree buffer of ``u_linear_layer.partial_clock`` copy 2 to SLVT and the
leaf buffer ``clkbuf_leaf_134_core_clk_regs`` to RVT for setup, and for hold five gated-subtree
buffers above launching flops to RVT and one above a capturing flop to SLVT. The slew swaps are
``_091445_`` (INVx2) and ``_097626_`` (OR3x1) to SLVT. One slew pin was left, ``_078686_/B``.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` took 52 minutes: the ECO stage (7 minutes),
fill, GDS and views, the whole ``signoff run`` (27 minutes) and the own checks. The sign-off run
ended SIGNOFF FAIL with 26 checks passed (drc, lvs, routing, clocks, ir and gatesim among them),
electrical open and slack failed only because nothing failed under its pending row any more
("remove the row"). Every setup and hold check passed at every corner in both modes:

======================  ==========================================  =========================
check                   run 18                                      run 19
======================  ==========================================  =========================
setup at SS, func       -24.1 ps, 23 endpoints, TNS -0.23 ns        +1.3 ps
setup at TT and FF      met                                         met (136.5 and 199.5 ps)
hold at FF              -12.3 ps (32 endpoints), func and shift     +2.3 ps, func and shift
hold at TT              -5.4 ps (6 endpoints)                       +10.1 ps (shift), +10.4
                                                                    ps (func)
hold at SS              met                                         +19.9 ps
slew                    3 pins at SS, 1 at TT, 1 at FF              1 pin at each corner
======================  ==========================================  =========================

The one slew pin is ``_078686_/B``: 0.350 ns at SS, 0.336 ns at TT and 0.329 ns at FF, in both
modes. The worst setup path at SS is ``u_linear_layer.partial_held[2]`` into
``u_linear_layer.gen_context[3].gen_element[2].value[30]``, the worst hold path at FF
``u_stack.perm_start_right[83]`` into ``u_linear_layer.gen_context[2].gen_element[0].value[13]``.
Recorded figures (runs/signoff.csv of the run's checkout, not committed, since the run is no
release): setup 1.338 ps, hold 2.332 ps, cell area 12,634.2 um2, power 89.99 mW at TT, wire
length 966,042 um. core_clk skew on the final layout is 87.1 ps at SS (build/flow/reports/
clock_final.txt), as in run 18.

With the slack row taken off the pending list (the commit that records this run), ``signoff run
signoff/smu.toml --only slack,electrical`` on the same files passed slack (36 of 36 items;
setup 1.338 ps, hold 2.332 ps) and left electrical open on that one pin (SIGNOFF PARTIAL, since
the other checks were not run).

The own checks passed (14 steps of ``make signoff``): lane tests, scan shift through all 16
chains, reset state, SLVT share 5.2% (4,899 of 93,801 cells), clock slew (no clock-path limit in
the constraints), floorplan, lane stage spread 53.5 and 80.7 ps, cell count, fanout, regions,
both hand-off reports and the manifest. Excerpts are in 19-excerpts.txt and the layout in
19-layout.png.

What is next
------------

- The one slew pin. The patch in the ECO stage does not route clean on this route; the wire
  belongs to the global-route stage, whose repair_design can split long wires
  (-max_wire_length), which none of its passes sets now. That change reruns the flow from global
  routing, and the swaps here then have a new route to work on.
- Setup at SS has 1.3 ps and hold at FF 2.3 ps to spare. The ECO stage judges its swaps on its
  own extraction, whose figures equalled sign-off's in runs 18 and 19; on another route the same
  passes can end on either side of zero.
- A release: run 19's stages up to detailed routing were run by hand at four and six threads
  (run 18), so ``make signoff`` from an empty build folder, at the flow's fixed thread count, has
  not yet shown these figures.
- core_clk skew of 87.1 ps against the 50 ps aimed at.
