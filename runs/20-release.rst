Run 20: release 1.1, signed off from an empty build folder
==========================================================

Run 20 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone with an empty build
folder. It ran from synthesis to GDS, the hand-off views, the whole ``signoff run
signoff/smu.toml`` and the own checks in 3 hours 24 minutes, and ended SIGNOFF PASS with 28
checks passed and the pending list empty. It is release 1.1.

The clone started at commit 14e2caa. Three commits were pulled into it while it ran, each before
the first stage that reads what it changes: db5401e (the global-route stage) before that stage
began, 8632582 (the ECO stage) before detailed routing ended, and 2e5a235 (the pending list)
before the sign-off step. Every stage therefore ran the files of commit 2e5a235: the commits
change no input of the stages that had run before them (synthesis to the tree's repair read the
same RTL, scripts and constraints in 14e2caa and 2e5a235, as their stamps show).

Causes, read from runs 18 and 19
--------------------------------

- Slew: the one pin over the limit in run 19, ``_078686_/B`` (0.350 ns at SS), already read
  375 ps on run 18's global route, after that stage's last reroute: the stage repaired slew twice,
  and each repair judged its new and moved nets on estimates made before they were routed; the
  reroute that followed gave this branch of 73 um, from a BUFx6f fanout buffer to its far load,
  a slew that no later stage could mend without a buffer on the wire.
- Hold: the ECO stage's hold clock rounds still made swaps in their third and last round on run
  18's route, and a clock swap moves whole subtrees, which opens paths to cell swaps that the cell
  rounds, run once before them, never revisited.

Changes
-------

- Commit db5401e: the global-route stage, after its last reroute, counts the pins over the slew
  limit on the rerouted wires and, while there are any (three rounds at most), repairs slew and
  load again and reroutes. On run 18's global-route database one round inserted 2 buffers in 2
  nets and left no pin over the limit, with setup at SS unchanged (-39.5 ps).
- Commit 8632582: in the ECO stage, clock rounds go on up to six, and the cell and clock rounds
  of each kind repeat as passes, up to three, while a pass makes a swap and the worst slack of
  that kind is under its margin (10 ps setup, 5 ps hold). On run 18's route hold at FF after the
  swaps rose from +2.3 to +3.3 ps, setup at SS stayed +1.3 ps.
- Commit 2e5a235: the electrical row leaves the pending list, since the ECO stage's extraction at
  SS and FF showed no slew or load violation on this route.

Stage figures
-------------

Setup WNS / TNS at SS and hold WNS at FF, in ps, from each stage's log (build/flow/logs):

================================  ====================  ==========
stage                             setup (SS)            hold (FF)
================================  ====================  ==========
tree and its repair (4_2)         -14.8 / -146.1        +14.9
global route, before its repairs  -33.8 / -2,928.6      +7.2
global route, after its repairs   -39.5 / -1,027.5      -18.4
detailed route, extracted         -56.3 / -4,491.7      -11.7
ECO, 401 resizer Vt swaps         -23.0 / -156.4        -11.7
ECO, 23 flops faster              +2.1 / 0              -11.7
ECO, hold pass 1                  +2.1 / 0              -4.4
ECO, hold passes 2 and 3          +2.1 / 0              +3.9
================================  ====================  ==========

Up to the tree's repair the figures equal run 18's, which ran stage 4_2 by hand at four threads.
The global route had no overflow; its last slew round found 2 slew violations with the 20%
margin (1 pin over the limit), inserted 2 buffers in 2 nets, and the next count found none.
Detailed routing converged to no violation in nine iterations (36,307 after the first, 0 after
the ninth) in 77 minutes at eight threads. The ECO stage's swaps are 23 scan flops to SLVT for
setup; 72 cells one Vt slower for hold (39 scan flops and 20 BUFx2 hold buffers LVT to RVT, the
rest gates); 9 clock buffers for hold (7 to RVT, 2 to SLVT); and 2 slew drivers to SLVT. Its
first hold pass left -4.4 ps at FF; the second (one cell and six clock buffers) took it to +3.9
ps. The stage as it stood before commit 8632582 ran one such pass only.

Sign-off
--------

``signoff run signoff/smu.toml -j 8 --record`` (the Makefile's signoff-full step) took 30
minutes and ended SIGNOFF PASS: 28 checks passed (lock, size, structure, design, bench,
placement, crossings, grid, coverage, equiv, lvs, electrical, parasitics, slack, corners, rtl,
power, mutants, exceptions, clocks, constrained, sdc, macros, gatesim, ir, drc, routing, goals);
frozen, antenna, rebuilt, levels, faults and record had nothing to judge (the record step wrote
runs/signoff.csv, committed as 6238fad).

=====================  ==============================  ===============================
check                  func                            shift
=====================  ==============================  ===============================
setup at SS            +2.1 ps                         +376.5 ps
setup at TT            +143.6 ps                       +544.9 ps
setup at FF            +206.2 ps                       +635.9 ps
hold at SS             +20.6 ps                        +20.6 ps
hold at TT             +11.0 ps                        +9.8 ps
hold at FF             +3.9 ps                         +3.9 ps
slew (320 ps)          0 pins over; worst 0.3193 ns    as func
                       at SS, 0.2973 at TT, 0.3117
                       at FF
capacitance            0 pins over                     0 pins over
=====================  ==============================  ===============================

The worst setup path at SS runs from ``u_linear_layer.partial_held[1]`` copy 1 into
``u_linear_layer.gen_operand[0].operand_q[17]``; the worst hold path at FF from
``u_linear_layer.gen_context[2].gen_element[8].value[27]`` into the scan input of
``u_linear_layer.gen_context[0].gen_element[0].value[27]``. The worst slew at SS is the D pin of
``u_linear_layer.second_active`` copy 1.

Other figures of the run: cell area 12,634.6 um2; power 90.0 mW at TT on the sustained
workload; wire length 965,857 um; static IR drop 2.00% on VDD and 1.56% on VSS; port-register
skew of core_clk 22.2 ps at SS (limit 45.5 ps); clock slew at TT 23.8 ps (limit 60 ps); drc on
the 89 of the die's 442 windows that the check draws; 106.84 cycles per compression on the
sustained workload.

The own checks of ``make signoff`` passed (15 steps): lane tests, scan shift through all 16
chains, reset state, SLVT share 5.3% (4,957 of 93,803 cells), clock slew (no clock-path limit in
the constraints), floorplan (60.2% utilization), lane stage spread 51.9 and 84.6 ps, cell count,
fanout (largest 32), regions, both hand-off reports and the manifest. core_clk skew on the final
layout is 85.5 ps at SS (build/flow/reports/clock_final.txt): 39.8 ps over the ungated registers,
85.5 ps over the gated ones.

Excerpts are in 20-excerpts.txt, the layout in 20-layout.png and the cells by unit in
20-final-units.png.

Release bars
------------

``make release`` (``signoff run signoff/smu.toml -j 8 --release``) then ran on the same build
folder with the checkout at commit 6238fad, which adds only the recorded figures, in 37 minutes.
It ended SIGNOFF PASS with 29 checks passed, record among them (16 of 16 items: every figure
equalled runs/signoff.csv); frozen, antenna, rebuilt, levels and faults had nothing to judge.

What is thin or open
--------------------

- Margins: setup at SS +2.1 ps, hold at FF +3.9 ps, and the worst slew at SS 0.7 ps under the
  limit. A change anywhere before the ECO stage gives a new route, on which the same passes can
  end on either side of zero.
- core_clk skew of 85.5 ps against the 50 ps aimed at; the gated subtrees carry it.
- The drc check judges 89 of the die's 442 windows; the SRAM timing rests on typical-only views
  with a 10% derate; the GDS holds the SRAMs as empty cells.
- The global-route stage took 33 minutes and detailed routing 77 at eight threads: a change to
  the flow from global routing on costs about three hours to sign-off.
