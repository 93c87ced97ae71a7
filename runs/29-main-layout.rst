Run 29: main's layout from an empty build folder, SIGNOFF PASS
==============================================================

Run 29 lays out main's RTL (the SRAM clock gates and the mend of the configuration handshake
under a core reset, BAGPIPE-SMU design review, G1 to G7, H1 and H2) with the flow's defaults, the
port hold stage among them. It ran on a fresh clone of commit 24aa515 with an empty build folder:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_ARGS=--record

No file that the flow or the sign-off reads changed between commit d85fb11 (run 28's) and
24aa515. The whole run took 15,650 s (4 h 21 min) on a machine faster than run 28's. The whole
``signoff run signoff/smu.toml`` ended SIGNOFF PASS with 27 checks passed; lock, frozen,
antenna, rebuilt, levels, faults and record had nothing to judge. The lock check had nothing to
judge there because the clone lay outside the project's working folder, where the locked files
are not beside it. A second whole sign-off run, ``signoff run signoff/smu.toml -j 8 --record
--out build/signoff/checkout``, in the project checkout at the same commit and on the same build
folder, ended SIGNOFF PASS with 28 checks passed, lock among them; its runs/signoff.csv is the
one committed with this record.

Timing by stage
---------------

At SS in func mode, in ps, as WNS / TNS, from the run's log. Every figure equals run 28's (and so
runs 24 and 26's) up to the ECO stage, and run 27's from the port hold stage on.

==================  ======================
stage               run 29
==================  ======================
place               -56.2 / -123.5
tree and repair     -82.6 / -3,949.3
global route        -28.0 / -617.4
ECO, in its log     -771.3, hold at FF +3.7
port hold, fresh    +0.4, hold at FF -5.8
port hold, patched  +0.4, hold at FF +3.7
final               +0.4, hold at FF +3.7
==================  ======================

Detailed routing ended with no violation in 3,992 s. The port hold stage (3,134 s) found
``scan_in[3]`` to ``u_linear_layer.partial_held[0]/SI`` at -5.83 ps and ``scan_in[6]`` to
``partial_held[16]/SI`` at +3.72 ps at FF, put two RVT buffers in front of the first, and its
patch route stopped once at DRT-1231 on ``u_linear_layer.held_x[365]/SE``, took that net's wires
off and ended with no violation. The flow's own timing reads hold at FF +3.7 ps; the sign-off
run reads +5.0 ps on the same layout.

The layout picture that the final stage drew is byte for byte runs/27-layout.png, so it is not
committed again. The stage slack report equals runs/26-stage-slack.txt line for line.

Sign-off figures
----------------

From build/signoff/full/report.json and the own checks of the same run:

=================================  ==============================================
figure                             run 29
=================================  ==============================================
setup at SS, func                  +0.4 ps (TT +158.5, FF +236.4; shift at SS +424.6)
hold, both modes                   FF +5.0 ps, TT +11.6, SS +21.6
worst slew                         SS 280 ps, TT 252.8, FF 250.5 (320 ps)
IR drop                            1.36% on VDD, 1.54% on VSS (3%)
DRC, LVS, routing                  passed; no router violation
power at TT                        65.94 mW
cells                              79,790 synthesized, 94,462 placed, 12,740 um2
SLVT share                         7.0% (6,590 of 94,462)
core_clk skew at SS                71.9 ps (gated 66.0, ungated 33.5;
                                   build/flow/reports/clock_final.txt)
clock slew at TT, port skew        28.8 ps (60), 25.9 ps at SS (45.5)
bench                              106.84 cycles per compression
mutants, coverage                  29 of 30 and 20 of 20; 99.5% lines, 98.5% branches
largest fanout                     32 (32)
scan                               16 chains of 331 to 658 flops, each shifted through
lane stage spread, final           lane 0 212.8 ps, missed; lane 1 53.2 ps (100 ps)
lane stage spread, placement       lane 0 230.7 ps, missed; lane 1 74.6 ps
=================================  ==============================================

Own checks
----------

Scan shift, reset state, SLVT share, clock slew, floorplan, cell count, fanout, regions, the
cloning report and the manifest passed. The lane stage check and the stage slack report failed
on lane 0's spread, as in runs 23, 24, 26 and 28: stages 9 and 10 of lane 0 (the cube's
canonical reduction and its result) have 158.7 and 238.6 ps to spare at placement, where stage 1
has 7.8 ps. The specification calls the job done only when each lane's stages lie within
100 ps, so this is a miss of main's layout.

A probe read the worst path into each of these stages of both lanes on 3_4_place.odb
(``report_checks`` after the lane stage check's own ``load_stage``, placement parasitics, ideal
clocks). The two lanes have the same RTL, but their synthesized logic differs:

* stage 10, lane 0: 14 gates after the flop, from ``gen_canonical.low_q[18]`` to
  ``result[21]``, arriving at 600.8 ps, six of them SLVT (238.6 ps to spare); lane 1: 17 gates,
  mostly an AND chain, from ``gen_canonical.borrow_q`` to ``result[23]``, arriving at 781.8 ps,
  two of them SLVT (76.8 ps).
* stage 9, lane 0: 11 gates from ``folded_q[0]`` to ``gen_canonical.low_q[23]``, arriving at
  687.9 ps (158.7 ps); lane 1: 10 gates of the same kinds from ``folded_q[31]``, behind a
  placement buffer of 68.4 ps, to ``low_q[20]``, arriving at 757.2 ps (101.5 ps).

So the worst path of lane 0's result stage comes out of the flat synthesis shallower than lane
1's from the same RTL (only the worst path of each stage was read), and lane 0's stage 9 has no buffer on its worst path; both are faster already at placement,
and the routed stages keep the difference. Stage 1, the slowest of lane 0 at 7.8 ps, cannot gain
the 131 ps that would bring the spread within 100 ps, so a mend has to give the lanes one
synthesized structure or slow lane 0's late stages. No such change was made or tried here.

Open
----

- Lane 0's stage spread, above.
- The margins are thin: setup at SS +0.4 ps and hold at FF +5.0 ps.
- core_clk skew 71.9 ps against the project's 50 ps aim.
