Run 21: SRAM clock gates, first full run
========================================

Run 21 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of commit 2ab69c3 with
an empty build folder, the first full run of the RTL with each SRAM's clock gated by its access.
Commit d21ce83, which sizes the SRAM gates up to ICGx8DC and adds two flow options that are off
by default, was pulled in before the clock-tree stage, the first stage whose files it changes.
It was started as the release 1.2 candidate. It reached the ECO stage, which was still making
its hold swaps when this record was written; its own sign-off run had not started. The figures
below marked pre-ECO come from the routed database (5_2_route.odb) with fill and extraction by
``flow/6_final.tcl`` and ``signoff run signoff/smu.toml --only power,clocks,slack,electrical`` in
a build folder of their own.

Power
-----

The SRAM views charge 1.345 pJ at the clock pin on every edge, so in release 1.1 each macro drew
2.96 mW whether accessed or not, 24.7 mW of the 90.0 mW (runs/20-power-baseline.rst). With the
gates, each macro is clocked only in its access cycles on the sustained workload.

Sign-off power at TT on the sustained workload, in mW:

=============================================  ====================  ===============
part                                           release 1.1 (run 20)  run 21, pre-ECO
=============================================  ====================  ===============
SRAM views' own (estimate)                     24.7                  1.18
allowance, 3 mW for each macro                 24.0                  24.0
logic                                          41.3                  41.4
total                                          90.0                  66.6
=============================================  ====================  ===============

The eight views now draw 0.13 to 0.18 mW each, the egress buffer most (0.184 mW), and nearly
all of that is their leakage (0.129 mW each). The total, 66.555 mW, is the check's power_mw, 26%
below release 1.1 and under the 72.0 mW aimed at. The SRAM figures rest on the typical-only views
and are estimates. By group and unit (``scripts/power_breakdown.py``), in mW:

========================  ====================  ===============
group or unit             release 1.1 (run 20)  run 21, pre-ECO
========================  ====================  ===============
clock network             13.116                12.985
sequential                9.478                 9.475
combinational             18.688                18.913
macros                    48.717                25.183
leakage, within these     1.180                 1.190
linear layer              12.719                12.620
lane 0                    5.172                 5.158
lane 1                    3.997                 4.078
stack with its SRAMs      15.625                0.922
ingress with its SRAMs    7.204                 1.292
egress with its SRAM      3.158                 0.253
clock tree                12.023                12.014
repair buffers            4.206                 4.319
========================  ====================  ===============

The logic's power is unchanged within 0.3 mW, so the whole saving is the macros' clock pins.
The next largest parts are the linear layer and the clock tree, 12.6 and 12.0 mW.

Cells
-----

From ``scripts/cell_count.tcl`` on the pre-ECO final database:

==========================================  ====================  ===============
kind                                        release 1.1 (run 20)  run 21, pre-ECO
==========================================  ====================  ===============
cells                                       93,803                93,874
cell area                                   12,635 um2            12,638 um2
hold buffers                                5,223                 6,028
hold buffers to SRAM inputs                 1,059                 1,353
hold buffers to register and SRAM inputs    733                   893
hold misses at SRAM inputs after the tree   350                   460
==========================================  ====================  ===============

The SRAM clock now passes the gate as well as its own buffer, and at SS it reaches the macros
43.5 ps after the median ungated register on the extracted layout (531.9 against 488.4 ps), so
the macro inputs need more hold buffers. The area is equal to release 1.1's and the count 71
cells over it.

Timing
------

=================================  ===================  =============================
stage                              run 20               run 21
=================================  ===================  =============================
placement (3_4)                    -10.0 / -77          -8.0 / -29
tree repair (4_2)                  -14.8 / -146         -28.8 / -568
global route, first pass           -33.8 / -2,929       -397.5 / -127,896
global route, repaired             -39.5 / -1,028       -89.9 / -13,460
extracted                          -56.3 / -4,492       -99.0 / -31,971
after the ECO's flop swaps         +2.1 (final)         -82.5 / -5,339 (ECO running)
=================================  ===================  =============================

Run 20's global route had no overflowed edge and run 21's had 7.
Setup at SS, WNS / TNS in ps. The worst path at every stage from global routing on runs from a
copy of ``u_linear_layer.partial_held[4]``, a gated register, into lane 0's operand register
through about 30 cells of the partial-round sum. On the global routes its launch clock arrived at
462.9 ps and its capture clock at 407.9 ps. The pre-ECO sign-off read setup -99.0 ps at SS
(1,166 of 22,804 endpoints), hold -32.2 ps at FF (347 endpoints) and -18.5 ps at SS, and 11 pins
over the 320 ps slew limit at SS (worst 342.4 ps). Its clocks check failed on one port
register, whose clock arrived 46.9 ps from the mean against the 45.5 ps allowed
(``u_linear_layer.gen_context[1].gen_element[2].value[20]``), and gave a clock skew of 90.4 ps and
a clock slew at TT of 39.2 ps.

Clock skew on the extracted pre-ECO layout (``scripts/clock_report.tcl``) is 95.1 ps at SS over
the gated registers and 48.2 ps over the ungated ones (111.7 ps with the SRAM pins), against
85.5 and 39.8 ps in release 1.1. After the tree it was 51.5 ps over all registers, and on the
global routes 75.5 ps.

Diagnosis
---------

The netlist changed very little (79,604 synthesized cells against 79,689), but the placement
that followed routed worse: global routing ended with 7 overflowed edges after 30 extra
iterations, and its first pass read setup 360 ps worse than run 20's. The gated registers
clock later than the ungated ones on the routed clock wires, as in run 20, and the SRAM clocks
later still. The release is not signed off from this run. The trials in runs/21-flow-trials.rst
followed from it: with both lanes held in one piece each during global placement, the same
netlist routed with no overflow and a first pass at -82.0 ps.

Next
----

- Drive each SRAM gate from the net that feeds the nearest register leaf buffer without a buffer
  of its own, so that the macro clock arrives with the registers' and the SRAM hold buffers fall
  back towards release 1.1's count (``SRAM_CLOCK_DIRECT=1``, trial J in runs/21-flow-trials.rst:
  12.8 ps after the median register after the tree, against 39.6 ps).
- A full run with ``LANE_REGIONS=1``, judged at global routing and then extracted, ahead of the
  release 1.2 run.

Not run
-------

Run 21's ECO stage, final stage, views, sign-off run and own checks had not finished; the
pre-ECO figures above stand in for them and are named as such. The pre-ECO sign-off ran only the
power, clocks, slack and electrical checks.
