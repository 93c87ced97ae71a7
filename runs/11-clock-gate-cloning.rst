Run 11: cloned clock gates, scan chains by clock leaf, new grid
===============================================================

Run 11 is the frozen RTL from an empty build folder, on a fresh clone of main at commit
dc97851 and later flow fixes (the last at fb59547), with ``make -C flow place``, ``cts`` and
``route`` on eight threads. It carries the fixes that run 10's record asked for at the clock tree,
the synthesis that keeps the register names, and the new power grid.

Synthesis and placement
-----------------------

Synthesis now maps the RTL's register arrays to flip-flops at the read step, so that the memory
passes no longer widen and rename them, and keeps ``subtract_first`` as a flip-flop of its own.
It gave 79,697 cells (9,852 um2 in the floorplan), and the core stays at the outline fixed at RTL
freeze. The rtl check of the sign-off passed on this run's netlist after the clock tree (7 of 7
items, 12 of 32,594 compare points on 20,000 random cycles), where run 10 had 3,678 registers
that differed.

Cloning now covers the stall path as well: ``u_ingress.tready_q`` drove 514 sinks and has 17
copies. The lane power recovery also moves RVT cells with slack to spare to the next smaller
drive, because lane 1's stage 9 kept 154.7 ps of slack with RVT cells alone.

.. table::

   ====================================  ===============  ===============
   figure                                run 10           run 11
   ====================================  ===============  ===============
   setup WNS after global placement      -103.7 ps        -135.6 ps
   setup WNS after placement repair      19.7 ps          14.7 ps
   setup WNS after lane recovery         19.7 ps          -3.9 ps
   placed cells                          83,440           84,236
   utilization                           56.6%            56.9%
   lane stage spread, lane 0 / lane 1    66.7 / 74.2 ps   57.0 / 112.7 ps
   ====================================  ===============  ===============

The lane spreads are from ``scripts/lane_stage_slack.tcl``, which now judges each lane on its own.
Without downsizing, run 11's placement gave 71.9 and 126.5 ps. The downsizing brought lane 1 to
112.7 ps but cost setup at placement, since some cells on stage 1's input paths were left slower.
Lane 1 is placed in two parts, in the north-west and north-east corners with the linear layer
between them (``11-units.png``, the cells coloured by unit after the clock-tree repair), and its
stage 9 keeps 108.8 ps of slack. After the clock-tree repair the spreads are
42.6 and 82.8 ps (placement parasitics, ideal clocks).

Clock tree
----------

Each of the 102 clock gates is cloned by sink cluster before the tree, at most 32 sinks within
30 um of half-perimeter, and every copy is placed at its cluster. That gave 839 gates and cut the
worst gated group's span from 282.0 to 30.0 um (``reports/clock_gates.txt``). After the tree, a
gate whose registers clock earlier than the median ungated arrival at SS (404.7 ps) by more than
12 ps gets a buffer at its clock input, a round at a time (85 and 14 gates). Each SRAM clock pin
is driven by a buffer of its own one level above the register leaves.

On run 10's placement the same stage had taken core_clk skew after the tree from 119.9 to 49.1 ps
over all registers and SRAM clock pins. In run 11 after the repair stage:

.. table::

   ===================  ===========  ===========
   core_clk at SS       run 10       run 11
   ===================  ===========  ===========
   ungated skew         52.9 ps      62.0 ps
   gated skew           119.9 ps     59.1 ps
   SRAM pins skew       34.7 ps      25.7 ps
   all, skew            119.9 ps     62.2 ps
   all, mean arrival    402.7 ps     413.2 ps
   ===================  ===========  ===========

The skew over all pins misses the 50 ps aimed at: the ungated registers spread wider than on run
10's placement (37.2 ps there), which was not traced in this run.

Scan chains and hold
--------------------

After the tree each scan chain is reordered so that flops on one clock leaf follow each other,
in the order in which each leaf first appears along the chain. Every scan input is hung on the
net nearest to it among its neighbour's output net and the nets that the neighbour's buffers
drive. On the root net, the scan inputs had loaded functional paths with their wire: setup TNS
after the tree went from -6.2 to -12.1 ns on run 10's placement, and back to -6.7 ns with the
nearest net. The scan shift simulation passed all 16 chains on that trial.

Leaf changes between neighbours fell from 6,831 to 2,501. Hold misses before repair, by kind at
either corner (``reports/hold_kinds.txt``):

.. table::

   =====================  =========================  ======
   kind                   run 10 placement, trial    run 11
   =====================  =========================  ======
   scan input             1,232 (no reordering)      356
   SRAM input             476                        393
   functional             303                        410
   =====================  =========================  ======

The hold repair after the tree placed 113 hold buffers, against 13,084 in run 10, and left hold at
24.9 ps at SS and -0.4 ps at FF (RSZ-0064). The setup repair placed 139 buffers and left setup at
-25.9 ps at SS (TNS -0.55 ns). The worst paths run from ``u_linear_layer.partial_held[2]`` to the
context values, and from ``s_axis_tuser`` to the copies of ``u_ingress.tready_q``, which now load
the ready logic 17 times. The design had 94,076 cells after the repair, against 98,088 in run 10.

Power grid
----------

Run 10's IR drop was dominated by the current of each feed point running several um along a
narrow M9 strap before it met an M8 strap of its net. The grid now has an M8 strap of each rail
centred on every bump row (1.6 um, one per rail every 10.4 um), M9 straps of 1.0 um, one per
rail every 5.4 um with a strap under every bump column, and 0.544 um M7 straps every 5.4 um over
the SRAMs with vias to M6 and M8. The feed points did not move. On run 10's routed layout with
only its grid rebuilt, the sign-off ir check gave 1.55% on VDD and 1.56% on VSS, against 3.96% and
3.52%, and the grid and macros checks passed. Run 11 carries this grid but has not reached
sign-off.

Global routing
--------------

The first global route did not finish. With the gates cloned, 1,627 clock nets carried the
tree's non-default rule (double spacing), and once the route was congested the router dropped the
rule from one net at a time and ran its 30 congestion iterations again after each (GRT-0273). It
was stopped after an hour, and the stage now takes the rules off before routing.

The second global route took 26 minutes and left 69 overflowed edges of one track, nearly all at
the mouths of the 15 um channels between the stack SRAMs: x 80 to 110 um at y 30 to 50 um above
the south row, and at y 110 to 120 um below the north row. The nets there are the SRAMs' read and
write data (``u_stack.stack_write_data``, ``u_stack_ram2.read_data``). In each row both SRAMs of
the channel face their pins into it (ST2 in MY and ST3 in R0, ST0 in MY and ST1 in R0), and the
64 x 256 macro has a pin on every M4 track of its pin edge.

.. table::

   ======================================  ==============  ===============  ================
   figure at SS                            run 10          run 11           run 11, trial
   ======================================  ==============  ===============  ================
   congestion iterations                   30              30               5
   overflowed edges                        41              69               209
   setup WNS after global route            -205.5 ps       -226.8 ps        -98.7 ps
   setup TNS after global route            -38.6 ns        -186.7 ns        -24.9 ns
   hold WNS at FF after global route       -128.2 ps       -17.9 ps         -4.9 ps
   wire length                             1,122,861 um    1,142,721 um     n/a
   core_clk skew                           216.6 ps (a)    n/a              65.4 ps
   ======================================  ==============  ===============  ================

(a) on run 10's extracted final layout.

The trial is the same database routed with 5 congestion iterations instead of 30. Its setup is
far better and its clock skew stays near the tree's, so the collapse at 30 iterations comes from
the detours that clear the overflow, not from the clock. In the trial 739 of the failing
endpoints were in the linear layer, 210 in lane 1 and 90 in lane 0. The stage's repairs then took
setup to -163.1 ps (repair_design), -75.8 ps (500 iterations of setup repair) and -100.6 ps after
the incremental reroute (TNS -30.3 ns), with hold at -4.6 ps at SS and -17.9 ps at FF. Detailed
routing was not started: setup and overflow are far from what is worth routing, and their cause
is the floorplan's channels.

The ten worst setup paths at SS and hold paths at FF of the trial, from its global-route
parasitics (``find_timing_paths``, one path per endpoint):

::

   max ss    -88.6  gen_lane[1].u_lane.operand_q[3]$_DFF_P_/QN -> gen_lane[1].u_lane.u_square.product_q[0][34]$_DFF_P_/D
   max ss    -85.2  u_linear_layer.partial_held[19]$_DFF_P_/QN -> u_linear_layer.gen_operand[0].operand_q[7]$_DFF_P_/D
   max ss    -81.0  gen_lane[1].u_lane.operand_q[3]$_DFF_P_/QN -> gen_lane[1].u_lane.u_square.product_q[0][33]$_DFF_P_/D
   max ss    -78.9  gen_lane[1].u_lane.operand_q[26]$_DFF_P_$clone1/QN -> gen_lane[1].u_lane.u_square.product_q[1][30]$_DFF_P_/D
   max ss    -77.9  u_linear_layer.fourth_value[0][2]$_DFF_P_/QN -> u_linear_layer.gen_operand[0].operand_q[15]$_DFF_P_/D
   max ss    -76.3  gen_lane[1].u_lane.operand_q[26]$_DFF_P_$clone1/QN -> gen_lane[1].u_lane.u_square.product_q[0][28]$_DFF_P_/D
   max ss    -75.5  u_linear_layer.fourth_value[0][2]$_DFF_P_/QN -> u_linear_layer.gen_operand[0].operand_q[19]$_DFF_P_/D
   max ss    -75.0  gen_lane[1].u_lane.operand_q[3]$_DFF_P_/QN -> gen_lane[1].u_lane.u_square.product_q[0][26]$_DFF_P_/D
   max ss    -74.5  u_round_sequencer.first_select[2]$_DFF_P_/QN -> u_linear_layer.held_total[40]$_DFF_P_/D
   max ss    -74.4  gen_lane[1].u_lane.operand_q[3]$_DFF_P_/QN -> gen_lane[1].u_lane.u_square.product_q[0][24]$_DFF_P_/D
   min ff     -5.0  u_ingress.update_key[58]$_DFFE_PP_/QN -> u_stack.value_register[38]$_DFF_P_/SI
   min ff     -2.5  u_linear_layer.gen_digest[4].digest[14]$_DFF_P_/QN -> u_egress.u_egress_ram.u_macro/wd_in[142]
   min ff     -2.1  u_round_sequencer.perm_done_valid$_SDFF_PN0_$clone10/QN -> u_stack.value_register[233]$_DFF_P_/SI
   min ff     -1.1  u_linear_layer.gen_digest[4].digest[13]$_DFF_P_/QN -> u_egress.u_egress_ram.u_macro/wd_in[141]
   min ff     -0.7  u_linear_layer.gen_digest[4].digest[23]$_DFF_P_/QN -> u_egress.u_egress_ram.u_macro/wd_in[151]
   min ff     -0.3  u_linear_layer.gen_digest[4].digest[12]$_DFF_P_/QN -> u_egress.u_egress_ram.u_macro/wd_in[140]
   min ff      0.5  u_ingress.update_key[6]$_DFFE_PP_/QN -> u_stack.value_register[64]$_DFF_P_/SI
   min ff      1.9  u_linear_layer.gen_digest[4].digest[1]$_DFF_P_/QN -> u_egress.u_egress_ram.u_macro/wd_in[129]
   min ff      2.2  u_ingress.previous_key[3][1]$_DFFE_PP_/QN -> u_linear_layer.gen_digest[0].digest[2]$_DFF_P_/SI
   min ff      2.8  u_linear_layer.gen_digest[4].digest[17]$_DFF_P_/QN -> u_egress.u_egress_ram.u_macro/wd_in[145]


Missing M2 shapes of run 10
---------------------------

Five of the 29 M2 shapes that run 10's GDS lacks were traced in its final database with the wire
decoder (nets ``_008454_``, ``_011194_``, ``net11639``, ``net11646`` and ``net11711``). Each is an
M2 stub of 3 nm beside a cell pin, such as ``( 159600 2583 )`` to ``( 159597 2583 0 )``, whose end
point carries an explicit extension of 0, left by the router's first pass next to a longer
segment on the same track. Whether the DEF writer, KLayout's DEF reader or the GDS merge drops
them was not established, and the routed layouts since have not had a converged detailed route.

What is open
------------

- The stack SRAMs of each row face their pins into one channel, which overflows global routing
  and costs setup through detours. Turning ST1, ST3 and DF to MY, so that each channel carries the
  pins of one SRAM and ST3 and DF face the open logic to their east, is the next trial.
- Setup after the clock-tree repair is -25.9 ps: ``u_linear_layer.partial_held[2]`` to the
  context values, and ``s_axis_tuser`` to the 17 copies of ``u_ingress.tready_q``.
- core_clk skew after the repair is 62.2 ps against the 50 ps aimed at. The ungated registers
  spread more than on run 10's placement; not traced.
- Lane 1 is placed in two parts and its stage spread after placement is 112.7 ps.
- No congestion picture was drawn: the congestion report's overflowed edges are listed above
  instead.
- Detailed routing to convergence, the ECO stage, fill and sign-off were not reached, so no check
  of the sign-off has judged this run's layout. The new grid and the rtl fix have been judged
  only on a trial layout and on the netlist after the tree.
