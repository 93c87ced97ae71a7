Run 04: placement with cloning, repair and leakage recovery
===========================================================

The RTL with the registered engine selects, through synthesis, floorplan, global placement,
register cloning, scan stitching and the placement stage (repair_design, setup repair with a
20 ps margin, legalization, then leakage recovery on the lane paths). Timing is at SS with scan
flops, clock gates, 5% OCV and 27 ps uncertainty, ideal clocks.

.. table::

   ==========================  ============  =============
   figure                      run 02        run 04
   ==========================  ============  =============
   synthesized cells           81,426        81,536
   placed cells (taps apart)   88,890        87,525
   taps                        5,043         5,050
   cell area with taps         11,639 um2    11,880 um2
   utilization                 56.6%         57.0%
   setup WNS at SS             -345.9 ps     -29.8 ps
   setup TNS at SS             -468 ns       -4.83 ns
   hold WNS at SS              19.8 ps       19.8 ps
   lane stage spread           280 ps        99.4 ps
   largest register fanout     913           32
   ==========================  ============  =============

Placed cells by kind (scripts/cell_count.tcl): 10,156 scan flops, 102 clock gates, 638 port
buffers, 8,818 repair buffers, 67,809 logic cells, 0 hold buffers (hold is repaired after the
clock tree); 77.1% LVT and 5.7% SLVT, the rest RVT from the leakage recovery.

Lane stages
-----------

Worst setup slack in ps of each lane stage (scripts/lane_stage_slack.tcl):

.. table::

   =====  ======  ======  =====
   stage  lane 0  lane 1  worst
   =====  ======  ======  =====
   1      -11.6   17.2    -11.6
   2      55.8    44.0    44.0
   3      78.0    75.9    75.9
   4      60.1    61.7    60.1
   5      68.9    67.9    67.9
   6      -8.9    -23.5   -23.5
   7      60.0    57.5    57.5
   8      43.3    57.8    43.3
   9      71.1    123.1   71.1
   10     53.6    71.2    53.6
   =====  ======  ======  =====

The spread is 99.4 ps against the 100 ps limit, which leaves no margin. Before the leakage
recovery it was 136 ps: stages with slack were slowed by swapping cells one Vt slower, up to the
point where a cell kept 50 ps. Stage 6 (the cube's partial products, fed by the delayed operand
with 32 sinks per bit after cloning) and stage 1 (the operand add and reduction) are the
tightest.

Regions
-------

Cell area over row area per region of the floorplan (scripts/region_utilization.tcl), finding R7:

.. table::

   ============  ==========  ========  ===========
   region        cells um2   rows um2  utilization
   ============  ==========  ========  ===========
   ingress band  1268        4763      26.6%
   north row     542         1040      52.1%
   south row     230         518       44.5%
   centre band   6658        11450     58.2%
   south-east    1572        4246      37.0%
   north-east    959         3552      27.0%
   egress band   651         2138      30.5%
   ============  ==========  ========  ===========

The density map is 04-density.png.

Cloning
-------

324 registers of the lanes, the linear layer and the round sequencer were cloned
(build/flow/reports/cloning.txt). Some lines, with setup slack in ps at the register's output
before cloning, after cloning at global placement and after placement repair, then at its input:

::

   register                                              sinks copies QN pre QN post QN placed D pre D placed now
   gen_lane[0].u_lane.gen_operand_delay[5].delay_q[0]       32    2    68.2   40.6    17.4    787.2  637.5   17
   u_round_sequencer.first_select[10]                       31    4   -11.8   -5.7   -14.2    242.8  150.5    9
   u_round_sequencer.forward[0]                             23    3   -87.9 -143.6   -19.9    462.1  396.8    9
   u_round_sequencer.perm_done_valid                       533   18    96.3  302.7   291.7    407.4   64.8   31

scripts/check_fanout.tcl passes: of 6,993 registers in those units the largest drives 32 sinks.

Scan controls in repair_design
------------------------------

Run 04 was made with the placement stage freeing ``scan_en`` and ``test_mode`` from case
analysis during repair_design, which otherwise passes over nets under case analysis and leaves
``scan_en`` driving every scan flop from one buffer. A clean run of ``.ci/run`` on commit b2d058a,
whose placement stage still lacked that step, placed the same RTL with setup WNS -40.9 ps and
TNS -20.5 ns at SS, 87,196 cells at 56.8%, a lane stage spread of 97.3 ps and a largest fanout of
32. The placement stage with the step, run on that CI run's stitched database, gives exactly the
figures of run 04 (-29.8 ps, 87,525 cells, 99.4 ps), so the cloning stage's renamed nets change
nothing and the step is part of the landed flow.

What remains
------------

The failing paths after repair run from the round sequencer's forward flags through the lane
issue logic (pending, candidate, grant, lowest element) into the operand select and the constant
lookup, and from the operand register into lane stage 1. The layout's scan shift simulation
could not run on this database, because the cloned registers' nets share their names with
instances, which the Verilog netlist cannot hold.
