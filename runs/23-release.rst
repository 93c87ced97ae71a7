Run 23: the flow options on by default, signed off
==================================================

Run 23 is the first full run with the scaled slew repair at global route (trial N of
runs/23-flow-trials.rst) and with run 22's options, all set as the flow's defaults. It ran on a
fresh clone of a commit that set these defaults and emptied the pending list, on top of commit
9353c3c, with an empty build folder:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_ARGS=--record

The defaults were ``LANE_REGIONS=1``, ``WIRE_RC_SCALE="1.08 1.25"``, ``SRAM_CLOCK_DIRECT=1``,
``CLOCK_GATE_TRIM=0`` and ``SLEW_RC_SCALE="1.4 1.3 4"``. The flow took 9,916 s and the sign-off
run 1,595 s. The whole sign-off run ended SIGNOFF PASS, and the own check of the lanes' stage
spread failed on lane 0.

The machine that held the run's clone and build folder was replaced before its figures were
committed. The commit with the defaults, the recorded figures, the layout pictures and the
report excerpts were lost with it, and ``make release`` had not run. The figures below are
those read from the run's reports and log while it ran. The layout of this RTL is not rebuilt,
because the configuration block changed next (run 24).

Timing by stage
---------------

At SS in func mode, in ps, as WNS / TNS. Hold is at FF from detailed routing on.

==================  ======================  ======================
stage               run 22                  run 23
==================  ======================  ======================
global route        -22.9 / -801            -22.9 / -801
  first repair      -15.7 / -153.0          -15.7 / -153.0
  scaled slew       none                    -66.7 / -5,656.8
  second repair     none                    -20.5 / -171.6
  end of stage      -16.7 / -179            -20.5 / -171.9
extracted           -36.7, hold -5.2        -35.4 / -1,373.1, hold -7.3
final               +5.2, hold +5.1         +2.2, hold +5.1
==================  ======================  ======================

Up to the global route's first setup repair the run is run 22 exactly. The repair in the
scaled view added 210 buffers, the second setup repair took back what they cost, and two slew
rounds on the rerouted wires cleared the last 21 pins. Detailed routing ended with 0
violations. The ECO stage swapped 243 cells to a faster Vt (-25.5 ps), then 22 flops and 4 clock
buffers (+2.2 ps), and 69 cells to a slower Vt for hold (+5.1 ps at FF). No pin was over the slew
limit after it.

Sign-off
--------

``SIGNOFF PASS smu: 27 passed``, with lock, frozen, antenna, rebuilt, levels, faults and record
not applicable (the clone had no lock beside it).

==============================  ==========================================  =================
figure                          run 23                                      limit
==============================  ==========================================  =================
setup, func                     +2.155 ps at SS                             0
setup, shift                    +394 ps at SS                               0
hold                            +5.074 ps at FF, +7.5 at TT                 0
slew                            worst 301.1 ps at SS, 296.6 TT, 308.5 FF    320 ps
capacitance                     worst margin 15.9 fF                        Liberty limits
core_clk skew                   65.1 ps                                     none
port skew                       22.8 ps, func at SS                         45.45 ps
clock slew                      38.8 ps at TT                               60 ps
IR drop                         1.51% VDD, 1.53% VSS                        3%
DRC                             0 violations                                none
cell area                       12,849.6 um2                                none
wire length                     1,005,470 um                                none
power                           66.964 mW at TT                             none
bench                           106.84 cycles per compression               112
==============================  ==========================================  =================

The worst setup path runs from ``u_linear_layer.partial_held[0]`` into lane 0's operand
register, as in runs 20 and 22. The worst slew pin at SS is the enable of a clone of a linear
layer clock gate.

Own checks: lane-test, scan-shift, reset-state, slvt-share, clock-slew, floorplan-db,
cell-count, fanout, regions, cloning-report and manifest passed. lane-stages and the stage slack
report failed on lane 0, with a spread of 132.1 ps (worst 8.1, best 140.2) against 100 ps.
Lane 1's spread is 39.7 ps.

Power
-----

By sign-off group, in mW: clock network 13.184, sequential 9.539, combinational 19.058 and
macros 25.184 (SRAM views 1.184, an estimate, and the allowance of 24.0), with leakage 1.196
within these. By unit: lane_0 5.154, lane_1 3.932, linear_layer 12.480, round_sequencer 1.134,
stack 0.923, context_sequencers 0.524, ingress 1.292, egress 0.253, config 0.326, clock_tree
11.328, repair_buffers 5.615 (14,813 cells), other 0.003.

Open
----

- Lane 0's stage spread (132.1 ps): its stage 10 shares the borrow chain with the
  partial-round bypass into ``u_linear_layer.partial_held``, whose tail cells are already the
  smallest RVT cells (runs/23-flow-trials.rst).
- Skew is 65.1 ps against the target of 50 ps, setup margin +2.2 ps against +10 ps, and slew
  301.1 ps against 300 ps at SS.
- Cell area is 215 um2 over release 1.1.
