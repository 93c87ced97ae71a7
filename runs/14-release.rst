Run 14: release 1.0 from an empty build folder
==============================================

Run 14 is commit abade71 on a fresh clone and an empty build folder, run as ``make signoff
THREADS=8 SIGNOFF_ARGS="--record --release"``: the flow from synthesis to GDS and the views, then
the project's own checks and the two hand-off reports. Its sign-off step stopped at once, since
signoff refuses the two flags in one run, so the recorded sign-off run and the release bars ran
as commands of their own on the same build folder (section Sign-off). It is release 1.0. It carries three
changes over run 13, each from a report of run 12 or 13:

- Commit 121d46e: the registers that drive the enables of the cloned clock gates are cloned by
  sink cluster in the clock-tree stage (run 12's final layout: ``u_round_sequencer.first_valid``
  86 sinks, ``u_linear_layer.second_active`` 48). The cloning procedures moved to flow/clone.tcl;
  run on run 13's global placement, the cloning stage gave the same table and slack as before.
  The global-route stage's slew and load repair takes a 20% margin for the extracted wires.
- Commit 55394d5: those copies join the scan chain behind their register. A first version left
  the next flop's scan input to any copy, and the tree stage's chain reordering then stopped on a
  chain that no longer reached its scan output; on run 13's placement the fix traced 10,120 flops
  through the 16 chains.
- Commit abade71: the ECO stage keeps the detailed router's patches (below).

Trials that decided the changes
-------------------------------

All on databases of runs 12 and 13, at eight threads unless noted.

Enable registers cloned at the tree (run 13's placement, commits 121d46e and 55394d5)
   Two registers were over 32 after the clock gates were cloned, and got three copies:

   ========================================  =====  ======  ===============  ===============
   register                                  sinks  copies  launch, before   capture, before
                                                            and after (ps)   and after (ps)
   ========================================  =====  ======  ===============  ===============
   ``u_linear_layer.second_active``          48     2       -43.3 / 479.4    76.1 / -16.2
   ``u_round_sequencer.first_valid``         86     3       -35.1 / 83.1     180.8 / 196.1
   ========================================  =====  ======  ===============  ===============

   After the tree's repair setup at SS was -14.8 ps (run 13: -23.6 ps) with 4,300 hold buffers
   (run 13: 4,242), hold 35.8 ps at SS and 14.9 ps at FF, and the largest register fanout 32
   (scripts/check_fanout.tcl, pass).

Router patches dropped by the ECO stage (run 12's route, commit abade71)
   Every one of the deck's 26,685 V1.M2.EN.2 markers on run 12's final layout lies on a V1/V2
   stack with no M2 beyond the two via pads. Those pads are 28 x 18 nm (504 nm2), under M2's
   minimum area of 666 nm2, with end caps of exactly 5 nm, which the deck's rule does not count.
   The detailed router patches such stacks: run 12's routed database holds 177,738 patches
   (108,527 on M2, 37,013 on M3, 20,013 on M4, 9,398 on M5, 2,219 on M6 and 568 on M7), and its
   ECO database none. The ECO stage extracted the wires in the session that saved the database,
   and extraction drops the patches. The routing check's 33,692 minimum-area misses on M2 to M6 had
   the same cause. The stage now extracts only in the child session that picks the Vt swaps and
   reads its SPEF; on run 12's route it made the same 183 swaps, gave the same -28.9 ps at SS, and
   kept all 177,738 patches. In this run drc, lvs and routing then passed (below).

Rerouting ECO with the patches kept (run 12's route, ECO_REROUTE=1, six router threads)
   The rerouting branch of the ECO stage had counted 1.8 million violations in its router's first
   pass in run 12. With the patches kept, it repaired 50 slew violations, setup (114 failing
   endpoints, not all repaired) and hold (2 endpoints), added 32 cells and rerouted 151 nets. The
   router's first pass counted 4,300 violations, then 274, 154, 34, 25, 13 and 12, and stayed at
   12 through its eleventh iteration, 68 minutes in, at a peak of 35.4 GB. It was stopped there to
   free the memory for this run's detailed routing, so its timing after the reroute was not
   measured. It is not the default yet.

M2 pad extension (run 12's final layout, not kept)
   Before the patches were found, a script extended the M2 pad of every bare V1/V2 stack by 2 nm
   where the track had room (79,150 of 80,504 stacks). Its drc check was stopped unfinished once
   the cause above was found.

Other markers of run 12's sign-off, read before the patches were found
   Neither is in this run's drc check, which ran on 89 of the 442 windows, as run 12's did:

   - M3.S.6 (3,166 markers): the markers are 18 nm wide and about 9.5 nm tall, between line ends
     on neighbouring M3 tracks 18 nm apart whose ends are offset by 8 nm, 19.7 nm corner to
     corner against 20 nm (for example nets ``_046366_`` and ``_073113_`` at 95.50, 76.74 um).
     The router reported no corner-spacing violation there; with the patches kept, the check
     finds none.
   - The 14 M2 shapes missing from the GDS are stubs a few nm long at a wire's end, written with
     an explicit zero end extension (for example ``u_linear_layer.column_term[252]`` at 146.490
     to 146.493, 6.903 um). The DEF holds 9,494 endpoints with a zero extension; only these 14
     were lost, and none is in this run.

Figures
-------

.. table::

   ==========================================  ===============  ===============  ===============
   figure, SS unless noted                     run 12           run 13           run 14
   ==========================================  ===============  ===============  ===============
   synthesized cells                           79,697           79,697           79,697
   placed cells                                84,503           84,503           84,503
   setup WNS after placement and recovery      -10.0 ps         -10.0 ps         -10.0 ps
   hold misses: scan / SRAM / functional       289 / 327 / 344  287 / 327 / 344  290 / 350 / 327
   hold buffers                                4,240            4,242            4,300
   setup WNS after the tree's repair           -25.1 ps         -23.6 ps         -14.8 ps
   hold WNS after the repair, SS / FF          33.7 / 15.0 ps   33.7 / 14.8 ps   35.8 / 14.9 ps
   setup WNS at global route                   -37.5 ps         -36.9 ps         -34.5 ps
   slew violations found at global route       n/a              71               170
   setup WNS after the stage's repairs         -52.4 ps         -28.5 ps         -51.9 ps
   setup TNS after the stage's repairs         -2.3 ns          -0.87 ns         -6.0 ns
   global-route wire length                    1,143,460 um     1,143,913 um     1,144,610 um
   detailed-routing violations by iteration    35,842 to 0      not run          36,329, 8,826,
                                               in 7                              7,492, 388, 81,
                                                                                 1, 0
   setup WNS after routing, extracted          -84.4 ps         not run          -45.0 ps
   Vt swaps in the ECO stage                   183              not run          353
   setup WNS / TNS on the final layout         -28.9 / -0.52    not run          -23.5 / -0.11
                                               ns                                ns
   hold WNS on the final layout, FF            -0.07 ps         not run          3.3 ps
   pins over the slew limit, SS                820              not run          129
   core_clk skew on the final layout           66.2 ps          not run          76.3 ps
   lane stage spread, final                    52.7 / 85.1 ps   not run          50.3 / 77.4 ps
   largest register fanout, final              86               not run          32
   cells on the final layout                   93,472           not run          93,796
   ==========================================  ===============  ===============  ===============

Stage times on eight threads: 44 minutes from synthesis to the tree's repair, 49 minutes of global
routing with its repairs, 85 minutes of detailed routing (peak 35.0 GB), 7 minutes of ECO, and
3 hours 15 minutes from the empty folder to the views. The sign-off run took 34 minutes.

The global-route stage's 20% slew margin (commit 121d46e) found 170 slew violations against run
13's 71 and inserted 309 buffers against 123, and that stage ended 23 ps worse than run 13's.
After detailed routing, extraction and the Vt swaps, setup was nevertheless better than run 12's
(-23.5 against -28.9 ps) and 129 pins were over the slew limit against 820. Run 14 changed the
tree stage and the ECO stage as well, so the margin's own effect is not isolated; it stays in the
flow until a run compares the two.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS="--record --release"`` ran the flow, the views, the own
checks and both hand-off reports, which all passed; its sign-off step stopped at once, because
signoff refuses ``--record`` with ``--release`` in one run (SIGNOFF ERROR). ``signoff run
signoff/smu.toml -j 8 --record`` then ran on the same files and ended SIGNOFF FAIL: 23 checks
passed, drc, lvs and routing failed only because their pending rows no longer applied, and slack
and electrical stayed open:

- slack: setup at SS -23.5 ps in func mode, 10 of 22,815 endpoints, TNS -0.11 ns, every one from
  ``u_linear_layer.partial_held[1]`` copy 1 to an operand register of lane 0; the other 35 items
  passed (setup at TT and FF, both modes; hold at every corner and mode, worst 3.3 ps at FF).
- electrical: slew over 320 ps on 129 pins at SS, 91 at TT and 87 at FF, in both modes, the worst
  0.76 ns at ``gen_lane[1].u_lane.u_square.fold_q[1][34]`` D; capacitance passed.

The other results: ir 2.01% on VDD and 1.57% on VSS; clocks passed (port-register skew at SS
25.2 ps against 45.5 ps, clock slew at TT 23.1 ps against 60 ps); power 90.0 mW at TT on the
sustained workload; mutants 29 of 30 and 20 of 20; coverage 99.8% of lines and 98.7% of branches.
Commit 5a91acf removed the drc, lvs, routing and own:fanout rows and wrote the two open items with
these figures. The release bars (``make release``, checkout at 5a91acf, same build folder) ended
SIGNOFF FAIL, with 27 checks passed (record among them: every figure equalled runs/signoff.csv)
and slack and electrical failed, since the release bars accept no open item.

The own checks on the final layout passed: scan shift through all 16 chains (331 to 654 flops),
reset state, SLVT share 5.2%, floorplan, regions, cell count (93,796 cells, 12,636 um2), lane stage
spread 50.3 and 77.4 ps, fanout 32, and both hand-off reports. core_clk skew at SS was 76.3 ps
(gated registers 66.0 ps, ungated 44.2 ps) against the 50 ps aimed at.

Excerpts of the reports are in 14-release-excerpts.txt, the layout in 14-layout.png and the cells
by unit in 14-final-units.png.

What is open
------------

- Setup at SS (-23.5 ps) and the routed slews (129 pins): the ECO stage's rerouting branch, which
  can add and resize cells, reached 12 router violations on run 12's route; making it converge,
  and measuring its timing, is the next step.
- core_clk skew is 76.3 ps against the 50 ps aimed at.
- The slew margin's own effect at global route is not isolated.
