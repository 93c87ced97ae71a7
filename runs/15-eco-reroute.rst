Runs 15 and 16: the rerouting ECO on release 1.0's route
========================================================

Both runs start the ECO stage from run 14's routed database (release 1.0, build folder of run 14,
``make signoff THREADS=8 SIGNOFF_ARGS=--record``, which ran again only the stages whose sources
had changed). They decide how the ECO stage closes what run 14 left: setup at SS -23.5 ps on 10
endpoints and 129 pins over the 320 ps slew limit.

Causes, read from run 14's sign-off reports
-------------------------------------------

Slew (timing/func/SS/max_slew.rpt of run 14, each pin's net, driver and pins read from the final
database with the SS parasitics):

==================================================  ====  ====================================
nets                                                pins  driver, loads, half-perimeter
==================================================  ====  ====================================
three leaves of the scan enable to clock-gate SE      95  BUFx24 with 75 and 80 loads (132 and
pins (``net13415``, ``net13417``, ``net13130``)           62 um), BUFx4f with 30 (121 um)
the only tie cell's net (``_073501_``), D pins         4  TIELOx1 with 16 loads over 361 um,
                                                          0.76 ns at ``fold_q[1][34]``
seven logic nets                                      27  AO21x1 with 8 loads over 60 um, INVx1
                                                          and BUFx3 with 1 to 9 loads
three single-load nets                                 3  BUFx3 over 124 to 127 um
==================================================  ====  ====================================

repair_design passes over nets under case analysis and constant nets, so no stage repaired the
first two kinds: the scan controls are freed for it only at placement and at the tree, before
the clock gates were cloned and moved. The ECO stage made threshold-voltage swaps only.

Setup: the worst path (``u_linear_layer.partial_held[1]`` copy 1 to
``u_linear_layer.gen_operand[0].operand_q[2]``) is 35 cells, all SLVT after the swaps. Its launch
clock arrives at 418 ps through a cloned clock gate and its capture clock at 370 ps on the ungated
tree, so 48 ps of skew work against it; the rest of the paths share it.

Changes (commits 76b1c35 and 9ba79fa)
-------------------------------------

In those commits the ECO stage went past the swaps by default (ECO_REROUTE=0 stopped it there):

- one tie cell for each load (repair_tie_fanout);
- repair_design with scan_en and test_mode freed, with 20% slew and load margins, since the new
  nets have no parasitics until they are routed and extracted;
- setup repair (10 ps margin) and hold repair with scan_en free (5 ps margin), as before;
- legalization with the unchanged cells locked;
- the detailed wires dropped on every net of a new, resized or moved cell, on every net that a
  pin joined or left (buffers removed, loads moved, pins swapped), and on the nets whose global
  routes cross a new, resized or moved cell on M1 or M2 (clock nets and nets of over 16 pins
  excepted), which are routed again over their global routes;
- routing passes that stop before the router's stubborn-tile iterations; the nets that the
  violations left name get their guides back (saved before the guides of the untouched nets are
  cleared), lose their wires and are routed in a further pass, up to four passes.

Trial on run 14's route, nets of abutting cells only
----------------------------------------------------

A first version freed only the nets (eight pins at most) of the cells that abut a changed cell in
its row, 371 nets, and ran the router to its default end, at six threads:

- repairs: 16 tie cells; repair_design found 122 slew violations and inserted 113 buffers in 119
  nets (13 violations left by its estimate); setup repair resized 93 cells and swapped pins on 35,
  from -23.5 to +2.2 ps at SS on its estimate, which counts no wire on the new nets; hold repair
  inserted 5 buffers (5.4 ps at FF). 133 cells added, 185 new, resized or moved, 606 rewired, 452
  nets on them.
- router: 11,412, 681, 340, 92, 68, 67 and 67 violations in iterations 0 to 6, most of them
  shorts on M2; then 32 after iteration 7, on stubborn tiles, which took 17 minutes at a peak of
  46.7 GB of the machine's 47, and 32 again after iteration 8. It was stopped there, unsaved.

Run 15: commit 76b1c35
----------------------

The same repairs (the stage repeats exactly at eight threads, six for the router), and 2,093 nets
whose global routes cross the 185 changed cells freed besides the 452. The first routing pass,
iterations 0 to 6: 28,143, 2,215, 1,157, 245, 94, 39 and 35 violations (peak 36.8 GB, 55
minutes). The 35 left were 19 shorts, 9 end-of-line keep-outs, 3 metal spacings, 2 end-of-line
spacings, 1 cut short and 1 cut spacing, on M2 (10), M3 (7), M4 (10), M5 (6), V2 and V4, between
37 nets, 21 of which had kept their wires (three of them clock nets).

Commit 76b1c35 asked the incremental global router for new guides for those nets by connecting a
pin again; after the detailed-routing pass every one came back without guides, so the second pass
could move only the 16 others. Run 15 was stopped in that pass. Commit 9ba79fa saves the guides
instead and gives them back.

Run 16: commit 9ba79fa
----------------------

The same repairs and the same first pass (35 violations). The second pass gave 21 of the 37
named nets their saved guides back, routed all 37 again and went 1,097, 107, 72, 40, 39, 39 and
36 violations in iterations 0 to 6 (28 minutes, peak 36.8 GB): 19 shorts, 9 end-of-line
keep-outs, 4 metal spacings, 2 end-of-line spacings, 1 cut short and 1 cut spacing, between the
same pairs of nets as after the first pass (for example ``u_stack.u_stack_ram2.read_data[126]``
and ``net13454``, five markers at 95.08, 63.31 um on M4 and M5), and two against VDD and one
against VSS. 28 of the 36 lie in the crowded band between the macro rows (x 84 to 110 um, y 47 to
84 um), where the linear layer sits. Routing both nets of each pair again does not clear them, so
the next pass would need room around each marker, not just its two nets. Run 16 went on into
a third pass with the same 37 nets; its timing after the reroute was not measured.

The rerouting branch is therefore off again by default (ECO_REROUTE=1 runs it), so that the
stage gives release 1.0's result: the swaps only, and every router patch kept.

What is next
------------

- Give the ECO's later passes room: free every net with a wire near a marker, not only the two
  that it names, or keep the ECO's new cells out of the crowded band.
- Repair what the ECO repairs earlier, at global route, where rerouting is cheap: free the scan
  controls around that stage's repair_design (95 of run 14's 129 slew pins) and give each tie
  load its own tie cell. That changes the global-route stage, so it needs a run from that stage
  (about 2.5 hours to the views). A first try on run 14's tree (four threads) reached the same
  -34.5 ps at global route, then repair_tie_fanout stopped with a floating-point exception in
  the detailed placer's legalCellPos; in the ECO stage, whose session had run no detailed
  placement either, it did not. Not yet traced.
- The setup misses come from 48 ps of skew between a cloned clock gate's branch and the ungated
  tree (core_clk skew 76.3 ps against the 50 ps aimed at); balancing the two at the tree would
  serve both.

Stage times: the Vt-swap session and the repairs take 15 minutes, and each routing pass about
25 minutes before its first iteration ends (pin access about 6 minutes, then iteration 0 over the
whole die, which takes about 22 minutes at six threads whatever the number of nets to route).
