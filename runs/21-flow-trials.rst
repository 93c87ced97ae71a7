Run 21 trials: lane regions, clock gate moves and the wire estimate
====================================================================

Three flow changes were tried on run 21's netlist (commit d21ce83, the SRAM clock gates) and
judged at placement and global routing against run 21 itself. Each trial ran the project's
stages by hand from one of run 21's databases, at three threads, in a build folder of its own,
with the options named below. Their code is in commits d21ce83 to c48e908. Timing is at SS in
func mode, in ps, with the placement estimate up to the tree's repair (4_2) and the global
routes from 5_1 on.

Causes
------

- Lane 1 lay in two parts in every unit picture since run 11, about 200 um apart, so its middle
  stages carried long wires. Left free, the placer puts a lane wherever room is left, because
  only its two ends are tied to other units.
- On run 20's final layout the core_clk skew was 85.5 ps, against 47 to 52 ps after the tree.
  Per clock gate, the sinks of 52 gates (464 registers) clocked up to 48 ps later than after the
  tree. They all hang below one leaf net, ``clknet_4_2__leaf_core_clk`` (9 loads over 54 um),
  whose wire delay was 5.5 ps in the tree's estimate, 33.6 ps on the global routes and 28.9 ps
  extracted. Every other clock net stayed within a few ps of its estimate.
- On run 20's final layout the worst 100 setup paths had 1.25 times the estimated wire
  capacitance and 1.017 times the estimated data delay at the median (0.898 to 1.173), from
  ``scripts/parasitic_correlation.tcl``.

Trials
------

===== ======================================= ======== ============ ============== ================== ==================
trial options                                 from     3_4 place    4_2 repair     global route,      global route,
                                                                                   first pass         after repairs
===== ======================================= ======== ============ ============== ================== ==================
21    none (run 21)                           2_6      -8.0 / -29   -28.8 / -568   -397.5 / -127,896  -89.9 / -13,460
B     gate moves after the tree               21: 3_4  (21's)       -20.5 / -376   -209.6 / -126,765  -99.5 / -38,120
D     gate moves after the tree and on the    21: 3_4  (21's)       -20.9 / -312   -306.3 / -113,594  stopped (EST-0104)
      global routes
A     lane and operand registers in regions   2_6      -105.3       -235.8 / -74k  stopped            
E     lane registers in regions               2_6      DPL-0036     
G     whole lanes in regions, freed after     2_6      +2.5 / 0     -40.6 / -2,211 -82.0 / -22,286    stopped (EST-0104)
      global placement, gate moves
F     gate moves, wire estimate 1.08 / 1.25   2_6      -17.7 / -290 -64.2 / -4,413 -162.4 / -44,572   stopped (EST-0104)
===== ======================================= ======== ============ ============== ================== ==================

Figures are WNS / TNS. F's estimate up to 4_2 is the scaled one, so its first three columns
are not comparable with the others. Global routing left 7 overflowed edges on run 21's
placement and on trial B's (the same placement), and none on G's.

Lane regions
~~~~~~~~~~~~

The regions group each lane's registers with the logic whose loads all lie in the same lane
(10,608 and 10,724 cells), lane 0 east of the centre band and lane 1 in the north-east corner
under a strip for the configuration block, and they are freed once global placement has run
(``LANE_REGIONS=1``, commit 21ec0d0). On trial G's global placement both lanes lie in one piece
each, beside the round sequencer and the linear layer (runs/21G-lane-regions-units.png). The first two forms failed: with the
operand registers inside the regions and lane 1 in the south-east, the partial-round sum into
the operand registers and the state missed setup by 236 ps after the tree (trial A), and with
only the registers grouped the detailed placer failed on 13 cells that the regions kept out
(trial E). Trial G's global route had no overflow and started at -82.0 ps against run 21's
-397.5 ps. Its tree and repair were worse than run 21's (-40.6 ps against -28.8 ps at 4_2), with
the gate moves on; trial H, the same placement without them, is below.

Clock gate moves
~~~~~~~~~~~~~~~~

With ``CLOCK_BALANCE=1`` (commits d21ce83 and f5ba171) the tree stage moved each gate whose
registers clocked more than 12 ps late onto an earlier tree net within 30 um or up to three
levels above it, and the global-route stage did the same again on the routed clock wires. After
the tree, register skew fell only from 51.5 to 48.9 ps, each round moved more gates than the one
before (334, 285 and 256 in trial G), and hold after the tree fell to -108 ps. On the global routes
of trial B the register skew was 89.8 ps against run 21's 75.5 ps. Balancing on the global routes
reduced trial G's TNS from -22,286 to -6,472 ps but left its WNS at -87.8 ps, and made trial F's
worse (-162.4 to -186.5 ps). The resizer then stopped on the edited nets with EST-0104 in trials
D, F and G. The moves were taken out of the flow (commit cbb48c5) and the skew target stays open.

Wire estimate
~~~~~~~~~~~~~

``WIRE_RC_SCALE="1.08 1.25"`` scales the signal wire estimate before routing. Measured on run
20's final layout with ``scripts/parasitic_correlation.tcl``, it brings the worst 100 setup paths'
wire capacitance to 1.000 times the extracted (1.039 on nets of 5 fF or more) and their data delay
to 0.978 at the median (0.854 to 1.074), against 1.250 and 1.017 (0.898 to 1.173) unscaled. A
full scale of 1.16 and 1.39 overshot (0.899 and 0.950). Trial F is its only trial, and it ran with
the gate moves, so its global route (-162.4 ps against run 21's -397.5 ps) does not separate the
two. Detailed routing and extraction were not run on any trial.

SRAM clocks
~~~~~~~~~~~

Trial J ran the tree stage from run 21's placement with ``SRAM_CLOCK_DIRECT=1`` (commit
986cfc7), which puts each SRAM clock gate on the net that feeds the nearest register leaf buffer
without a buffer of its own. After the tree, at SS, the macros clock 398.4 to 418.6 ps (mean
407.5 ps) against 423.8 to 443.2 ps in run 21, with the median ungated register at 394.7 ps.
The register skew stays at 51.5 ps, and hold at FF after the tree is -48.1 ps against -62.1 ps.
After its repair stage, setup at SS is run 21's (-28.8 / -568), the hold misses at the macro
inputs before repair fell from 460 to 328 (350 in run 20), and the stage inserted 502 hold
buffers against run 21's 709.

Not run
-------

No trial went past global routing, so none has an extracted figure, and none of the options is
on by default. Trial H (lane regions alone, from trial G's placement) read -64.7 / -2,054 after the tree's
repair against run 21's -28.8 / -568, with the linear layer's partial-round sum the worst path in
both, and was still in global routing when this record was written.
