Run 08: logic depth of the core paths
=====================================

The placed and globally routed design of run 07 missed setup at SS by about 100 ps after repair,
on about 2,100 endpoints. In the synthesized netlist most of these paths already carried 800 to 860 ps of
logic. The flow's ABC script maps for area without a delay target, so it slows every cone to
the depth of the deepest one. The lane grant of the round sequencer set that depth, and the
adders of the linear layer came out as carry ripples behind it. The changes below shorten the
deepest cones in the RTL, after which ABC keeps the others short as well.

Changes
-------

Round sequencer to lane operand, issue constant and last element. The grant was found from
the phase, forward and pending state, then steered a mux of the pending sets, a priority encoder
and a decode in front of every state element. The contexts eligible for each lane are now
registered a cycle ahead, and the grant is a one-hot priority pick. The lowest pending element
of every context is formed beside it, and the operand select reaches the linear layer one-hot.
The matrix pick is one-hot in the same way.

First-stage select to total sum. The total took seven carry-save levels behind a select, a
bypass mux and the zero of element 0. The eight column rows are now reduced as a balanced tree
(six levels in all), and the sequencer clears the state selects of a bypassed element and of
element 0 in an internal round, so the input is a single AND-OR.

Partial result to state and operand. A select between the held partial result and the lane
result led the fifth-stage adders, and element 0 inverted its addend behind a further select.
The held result is now loaded a cycle earlier from the lane's new output result_next, the value
that its result register takes at the next edge, so no select leads the adders. Element 0 forms
the sum and the difference side by side.

Lane operand register. The add of the round constant and the subtraction of p were two adds in
series. The sum and the sum less p are now formed side by side, the latter through a carry-save
row, and picked by its carry.

Square and operand to cube product. The multiply had 31 partial-product rows and eight
compressor levels. Radix-4 rows now pick 0, x, 2x or 3x by two bits of the square, with 3x
registered beside the last operand delay stage, which gives 16 rows and six levels.

s_axis_tvalid to beat data. s_axis_tvalid drove the enables of 256 flops. The beat data is now
loaded whenever tready is high, since it is read only in the cycle after a beat is taken, and
what the port takes in each cycle is unchanged.

m_axis_tready to egress_space. The egress count was added and compared after the late ready.
The count and the space flag are now formed for each outcome and picked last.

The lane latency stays at 10 cycles.

Measurement
-----------

Both netlists come from ``make -C flow synth`` and are timed with OpenSTA at SS, with the Liberty
files that ``flow/common.tcl`` reads, ``constraints/func.sdc`` and ideal clocks. Slack is in ps,
and a row counts the endpoints that the start group reaches with less than 150 ps.

.. table::

   ==============================================================================  ==============  ===============
   start group to end group                                                        before          after
   ==============================================================================  ==============  ===============
   u_linear_layer.partial_held to state value                                      59.2, 1,696     180.0, 0
   u_linear_layer.partial_direct to state value                                    35.8, 1,876     register removed
   u_linear_layer.gen_operand.operand_q to lane operand_q                          59.1, 42        216.8, 0
   s_axis_tvalid to u_ingress.beat_data_q                                          345.4, 0        no path
   u_round_sequencer.partial to issue_constant                                     14.0, 62        215.7, 0
   u_round_sequencer.partial to u_linear_layer operand_q                           11.4, 62        319.4, 0
   u_linear_layer.partial_held to u_linear_layer operand_q                         60.2, 53        192.5, 0
   u_round_sequencer.partial to last_element                                       9.9, 28         343.5, 0
   lane u_cube.result to state value                                               45.0, 1,952     668.5, 0
   u_round_sequencer.forward to issue_constant                                     7.7, 62         228.0, 0
   u_linear_layer.third_rows to fourth_value                                       106.7, 9        217.1, 0
   u_round_sequencer.first_select to held_total                                    95.7, 29        212.1, 0
   lane u_square.result to u_cube.product_q                                        116.1, 48       233.7, 0
   lane delay_q to u_cube.product_q                                                109.6, 53       281.0, 0
   m_axis_tready to u_egress.egress_space                                          117.0, 1        272.3, 0
   whole design, worst slack                                                       2.7             176.2
   whole design, endpoints under 150 ps                                            2,300           0
   synthesized cells                                                               81,536          79,652
   ==============================================================================  ==============  ===============

ABC's result moves by 20 to 40 ps on edits elsewhere in the design, because every cone follows
the deepest one. One trial that kept two copies of the held partial result lost 40 ps on the
fifth stage, and a separate write select for the fifth-stage result added 3,600 cells. Both
were dropped.

Verification and open items
---------------------------

The permutation test (LANES 1, 2 and 3), the lane, stack, ingress and configuration tests and the
testbench pass, with identical cycle counts: 107.78 cycles a compression in the permutation test
with two lanes and 106.84 in the testbench's sustained workload. The lane test also checks
result_next against the result of the following cycle.

The flow through placement (``make ci`` on a clean copy, four threads) then gave the figures
below. The clock tree and routing were not run on these changes, so the margin that the tree and
the routed wires leave is not known yet.

.. table::

   ======================================  ==============  ==============
   figure after placement repair           run 04          run 08
   ======================================  ==============  ==============
   setup WNS at SS (ideal clocks)          -29.8 ps        25.0 ps
   setup TNS at SS                         -4.83 ns        0
   hold WNS at SS                          19.8 ps         19.5 ps
   placed cells (taps apart)               87,525          82,398
   utilization with taps                   57.0%           56.3%
   core width and height (um)              259.6 x 162.3   257.5 x 160.9
   ======================================  ==============  ==============

The lane's own stage estimate (``scripts/lane_stage_timing.sh``) gives a spread of 151.3 ps
across the stages, against 147.5 ps before, so the stage balance target is still missed. No
equivalence proof was run between the old and new RTL.
