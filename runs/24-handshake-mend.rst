Run 24: the handshake mend laid out with the default flow
=========================================================

Run 24 lays out the RTL with the mend of the configuration handshake under a core reset
(BAGPIPE-SMU design review, H1 and H2), with the flow options that run 23 signed off with as the
defaults. It ran on a fresh clone of commit c6c5db3 with an empty build folder:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_ARGS=--record

The flow took 12,274 s (205 minutes), 74 minutes of it in detailed routing, the sign-off run
1,883 s and the own checks and reports 542 s. The whole sign-off run ended SIGNOFF FAIL on setup
at SS (-49.2 ps) and one hold endpoint at FF (-6.2 ps), and passed every other check, the
locked testbench, crossings, gate-level simulation, mutants and equivalence among them. The own
check of the lanes' stage spread failed on lane 0.

Timing by stage
---------------

At SS in func mode, in ps, as WNS / TNS. Hold is at FF from detailed routing on.

==================  ======================  ======================
stage               run 23                  run 24
==================  ======================  ======================
place               -27.3 / -225            -56.2 / -124
tree and repair     -55.4 / -2,702          -111.7 / -5,967
global route        -22.9 / -801            -47.2 / -1,874
  first repair      -15.7 / -153.0          -45.7 / -660.2
  scaled slew       -66.7 / -5,656.8        -48.5 / -1,711.5
  second repair     -20.5 / -171.6          -60.9 / -3,523.2
  end of stage      -20.5 / -171.9          -62.5 / -3,842.5
extracted           -35.4, hold -7.3        -77.7 / -4,977.2, hold -11.2
ECO                 +2.2, hold +5.1         -49.2 / -996.2, hold +5.0
final               +2.2, hold +5.1         -49.2 / -996.2, hold -6.2
==================  ======================  ======================

Run 23's placement and tree rows are run 22's, which it equals up to the global route. The new
RTL changes a few dozen cells of the configuration block, but synthesis and placement then take
another course: the run was 29 ps worse at placement and stayed 25 to 42 ps worse through the
global route. Global routing ended with no overflow and detailed routing with no violation. The
global route's second setup repair, after the repair in the scaled slew view, made setup worse
(-48.5 to -60.9 ps) where in run 23 it recovered 46 ps. The ECO stage swapped 290 cells and 183
flops to a faster Vt and 1 clock buffer, which took setup from -77.7 to -49.2 ps, and a second
pass found no further swap. It swapped 36 cells to a slower Vt for hold (FF +5.0 ps on its own
extraction). The final extraction, after fill, reads one hold miss at the scan input of
``u_linear_layer.partial_held[0]`` (-7.6 ps at FF in the flow's final report, -6.2 ps in the
sign-off run). The ECO stage's log shows setup at -749.2 ps after
its hold pass, while scan_en is free for the hold repair; the final timing, the same database
read with the final extraction, gives -49.2 ps.

Cause of the setup miss
-----------------------

All 40-odd failing endpoints at SS are lane 1's operand registers
(``u_linear_layer.gen_operand[1].operand_q``) and elements 1 and 9 of the linear layer's state
(``gen_context[*].gen_element[9].value[27]`` and others), and the worst paths start at
``u_linear_layer.partial_held[1]``. That register has a clone of the partial-round clock gate of
its own (``u_partial_gate.u_icg$clone7``, one load), and the tree builder put three delay
buffers in front of that clone (``delaybuf_80`` to ``delaybuf_82``, BUFx12 at 24 to 29 ps each)
to balance it against the other leaves. The register therefore launches 76 ps late: its clock
arrives at 426.4 ps at SS, against 332 ps at the capture registers.

A probe on the final database with the final extraction, in which the three buffers were given
zero delay (``set_assigned_delay``), read setup at SS -17.0 / -36.7 ps instead of -49.2 /
-996.2 ps, with hold unchanged (-7.6 ps at FF). Paths into ``partial_held[1]`` have 193.5 ps of
setup slack, so an earlier clock there costs nothing. With zero delay on all seven delay
buffers in front of the partial-round gate's clones (clones 7, 8 and 9), setup read -11.1 ps but
hold -19.3 ps at FF. Taking clone 7's chain out of the tree, and the Vt swaps again on the new
route, is the next step. It needs new wires on two clock nets, so it is a routed ECO with its own
sign-off run, which this run's time did not leave room for.

Sign-off
--------

``SIGNOFF FAIL smu (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. The lock was compared and passed.

==============================  ==========================================  =================
figure                          run 24                                      limit
==============================  ==========================================  =================
setup, func                     -49.2 ps at SS on 65 endpoints              0
                                (TNS -996 ps), +171.5 at TT, +239.6 at FF
setup, shift                    +434.5 ps at SS                             0
hold, both modes                -6.2 ps at FF, -1.5 ps at TT, +0.8 at SS,   0
                                one endpoint (scan_in[3] to
                                ``u_linear_layer.partial_held[0]/SI``)
slew                            worst 292.8 ps at SS, 280.5 TT, 280.2 FF    320 ps
core_clk skew                   66.4 ps                                     none
port skew                       26.5 ps, func at SS                         45.45 ps
clock slew                      23.3 ps at TT                               60 ps
IR drop                         1.56%                                       3%
DRC                             0 violations                                none
cells                           94,507 placed, 79,790 synthesized           none
cell area                       12,745.4 um2                                none
wire length                     1,007,048 um                                none
power                           65.99 mW at TT                              none
bench                           106.84 cycles per compression               112
coverage                        99.5% of lines, 98.5% of branches           90%
mutants                         96.7% of all, 100% of control               85%, 70%
==============================  ==========================================  =================

By sign-off group, in mW: clock network 12.129, sequential 9.578, combinational 19.100 and
macros 25.183 (SRAM views 1.183, an estimate, and the allowance of 24.0), leakage 1.204 within
these. By unit, from scripts/power_breakdown.py: lane_0 5.186, lane_1 3.918, linear_layer
12.443, round_sequencer 1.130, stack 0.927, context_sequencers 0.525, ingress 1.292, egress
0.253, config 0.331, clock_tree 11.403, repair_buffers 4.577, other 0.003.

Cells by kind (``make cell-count``): logic 65,741, flops 9,715, register clones 448, clock gates
110, clock gate clones 589, clock tree 2,679, repair buffers 10,601, hold buffers 3,971, port
buffers 637, tie cells 16. Against run 22, the hold buffers fell from 4,577 to 3,971 and the
repair buffers rose from 10,224 to 10,601.

Own checks
----------

lane-test, scan-shift (all 16 chains), reset-state, slvt-share, clock-slew, floorplan-db,
cell-count, fanout, regions, cloning-report and manifest passed. lane-stages and the stage
slack report failed on lane 0: its spread is 168.4 ps on the final layout (stage 2 at 5.3 ps,
stage 10 at 173.7 ps) against 100 ps. Lane 1's is 56.9 ps. Both lanes lie in one piece each
(runs/24-final-units.png). The reports are runs/24-stage-slack.txt and runs/24-cloning.txt
(largest fanout 32), and the layout is runs/24-layout.png.

Open
----

- Setup at SS, -49.2 ps on the lane 1 operand registers, and one hold miss at FF, -6.2 ps, as
  above. Both stand in the pending list.
- Lane 0's stage spread, 168.4 ps against 100 ps.
- Skew is 66.4 ps against the 50 ps aimed at.
