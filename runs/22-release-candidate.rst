Run 22: release 1.2 candidate with lane regions, SRAM clocks on the tree and a scaled wire estimate
=====================================================================================================

Run 22 is the first full run of the SRAM clock gates with the three flow options of run 21's
trials switched on. It ran on a fresh clone of commit 88aff20 with an empty build folder:

.. code-block:: sh

   make signoff THREADS=8 LANE_REGIONS=1 SRAM_CLOCK_DIRECT=1 WIRE_RC_SCALE="1.08 1.25" SIGNOFF_ARGS=--record

It took 201 minutes. Timing closed with margin to spare at every stage against run 21, and
power is 66.9 mW against release 1.1's 90.0 mW. The sign-off run failed on 7 pins over the slew
limit and on the two pending rows that nothing fails under any more, and the own check of the
lanes' stage spread failed on lane 0. The options therefore stay off by default, and release 1.2
is not made from this run.

Timing by stage
---------------

At SS in func mode, in ps. Hold is at FF from global routing on.

==================  ======================  ======================  ====================
stage               run 21 (no options)     run 22                  release 1.1 (run 20)
==================  ======================  ======================  ====================
place               -8.0 / -29              -27.3 / -225            n/a
tree and repair     -28.8 / -568            -55.4 / -2,702          -14.8 / -146
global route        -397.5 / -127,896       -22.9 / -801            -33.8 / -2,929
  overflow          7 edges                 0                       0
  after repairs     -89.9 / -13,460         -16.7 / -179
extracted           -99.0, hold -32.2       -36.7, hold -5.2        -56.3, hold -11.7
final               not finished            +5.2, hold +5.1         +2.1, hold +3.9
==================  ======================  ======================  ====================

The placement and tree rows read the scaled estimate, so they are not comparable with the
others. The scale did its job: the global route's first pass is 32.5 ps better than the tree's
estimate instead of 369 ps worse, and extraction lost 13.8 ps against the global route's first
pass instead of 22.5 ps in run 20. The ECO stage swapped 273 cells, 23 flops and 4 clock buffers
to a faster Vt for setup and 63 cells for hold, and needed no new route.

Sign-off
--------

``SIGNOFF FAIL smu (not signed off): 24 passed; failed: slack, clocks; open: electrical``.

- slack: every item passes (setup +5.155 ps at SS, hold +5.084 ps at FF, shift +389 ps and
  +5.1 ps). It fails only on its pending row, since nothing fails under smu:slack any more.
- clocks: every item passes (port skew 22.4 ps against 45.45 ps in func mode at SS, clock slew
  38.2 ps against 60 ps). It fails only on its pending row, like slack.
- electrical: 7 pins over the 320 ps slew limit at SS and TT (worst ``_142685_/B1`` at
  345.5 ps), 8 at FF (352.5 ps). The ECO stage reported 8 such pins whose driver was already at
  its fastest Vt; only its rerouting branch, which is off, repairs them.
- power 66.922 mW, IR drop 1.54%, DRC 0 violations, LVS, equivalence, gate-level simulation,
  crossings, bench (106.84 cycles per compression), coverage and mutants all pass.

Own checks: 12 of 15 passed. signoff-full failed as above. lane-stages and the stage slack
report failed on lane 0, whose stage spread is 130.0 ps on the final layout (187.5 ps after
placement) against 100 ps. Its stage 10 (``u_cube.gen_canonical`` into the result register)
has 136.1 ps of slack and its stage 2 has 6.1 ps. Lane 1's spread is 41.6 ps (81.3 ps after
placement). Scan shift, reset state, clock slew, SLVT share, floorplan, cell count, fanout,
regions and the cloning report passed.

Power
-----

By sign-off group, in mW, from scripts/power_breakdown.py on the sign-off run's
instances.tsv. SRAM figures are estimates from typical-only views.

=======================  ============  =======
group                    release 1.1   run 22
=======================  ============  =======
clock network                 13.116    13.171
sequential                     9.478     9.548
combinational                 18.688    19.020
macros                        48.717    25.183
  SRAM views (estimate)       24.717     1.183
  allowance, 8 x 3 mW         24.000    24.000
total                         90.000    66.922
=======================  ============  =======

By unit (scripts/unit_map.tcl), in mW:

=========================  ============  =======
unit                       release 1.1   run 22
=========================  ============  =======
lane_0                          5.172     5.160
lane_1                          3.997     3.935
linear_layer                   12.719    12.504
round_sequencer                 1.051     1.138
stack                          15.625     0.924
context_sequencers              0.515     0.524
ingress                         7.204     1.291
egress                          3.158     0.253
config                          0.326     0.326
clock_tree                     12.023    11.315
repair_buffers                  4.206     5.549
other                           0.003     0.003
macro allowance                24.000    24.000
total                          90.000    66.922
=========================  ============  =======

The SRAM clock gates take the views from 24.7 to 1.2 mW. The logic draws 0.5 mW more, most of
it in repair buffers (1,649 more, from the scaled estimate), partly offset by the tree, which has
no clock_sram buffers and whose SRAM gates hang on register tree nets.

Cells
-----

From ``make cell-count`` on 6_final.odb.

===================  ============  ==========
kind                 release 1.1   run 22
===================  ============  ==========
logic                     65,689    65,478
flops                      9,713     9,713
register clones              409       465
clock gates                  102       110
clock gate clones            618       628
clock tree                 2,820     3,120
repair buffers             8,575    10,224
hold buffers               5,223     4,577
port buffers                 638       637
tie cells                     16        16
total                     93,803    94,968
cell area                 12,635    12,793 um2
===================  ============  ==========

Hold buffers by end point, release 1.1 against run 22: scan 1,724 and 1,694, SRAM 1,059 and
739, register to register 756 and 689, from a port 603 and 771, the rest mixed. Before the
tree's hold repair the stage counted 259 misses at scan inputs, 269 at SRAM inputs and 316
functional, against 290, 350 and 327 in run 20.

Clock skew
----------

The clocks check gives core_clk skew of 66.9 ps over every register at SS, against 85.5 ps in
release 1.1 and the target of 50 ps. Over all registers the arrival at SS spread 59.9 ps after
the tree's repair (386.8 to 446.7 ps) and 50.5 ps on the global routes (378.5 to 429.0 ps),
read by a probe script from the stage databases.

Placement
---------

Both lanes are in one piece each on the final layout (runs/22-final-units.png), lane 0 east
of the centre band beside the round sequencer and lane 1 in the north-east corner. The layout is
in runs/22-layout.png. The stage slack report and the cloning report are in
runs/22-stage-slack.txt and runs/22-cloning.txt.

Open
----

- All 7 slew pins at SS are loads of one net, ``net10760``: a BUFx10 (``place10760``) drives
  26 AO22 and AO221 inputs over about 40 by 30 um, 43.0 fF of which 31.9 fF is wire. The
  global-route stage's slew repair, with its 20% margin, left it whole, and the ECO stage's Vt
  swaps cannot split it. A split of such nets before detailed routing is the next step.
- Lane 0's stage 10 has too much slack for the spread limit. Slower cells there (power
  recovery by stage) would bring it toward the others.
- Cells and cell area are 1,165 cells and 158 um2 over release 1.1, in repair buffers.
- Skew is 66.9 ps against 50 ps.
