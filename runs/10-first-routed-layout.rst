Run 10: the frozen RTL to GDS
=============================

The frozen RTL through the whole flow to GDS and a full ``signoff run``, by ``make signoff`` on a
clean clone of main. The clone was brought forward to each flow fix below before the stage that
uses it, the last at commit 87d864a. The synthesis, floorplan and scan databases came from the
build folder of run 09, whose sources had the same content, so the flow restarted at global
placement. Every stage ran on eight threads.

Placement
---------

Run 09's global route saturated the centre band between the macro rows, at 80 to 100% of the
routing capacity, while the core's corners stayed empty. Global placement now aims at a density
of 0.50 instead of 0.60, which spreads the cells over the corners (``10-density.png``, after the
clock tree and its repair).

.. table::

   ===============================  ===========  ===========
   figure                           run 09       run 10
   ===============================  ===========  ===========
   setup WNS after global place     -168.9 ps    -103.7 ps
   setup WNS after placement        25.0 ps      19.7 ps
   setup WNS after the tree         -40.2 ps     -54.0 ps
   setup WNS after its repair       8.6 ps       6.4 ps
   hold WNS after its repair, SS    -9.9 ps      17.1 ps
   hold WNS after its repair, FF    -19.6 ps     11.1 ps
   placed cells                     95,844       98,088
   hold buffers                     12,038       13,084
   cell area                        12,245 um2   12,461 um2
   core_clk skew at SS              123.9 ps     119.9 ps
   ===============================  ===========  ===========

Global routing
--------------

Three global routes of run 09's repaired database on four threads set the routing options. Clocks
on M4 to M7 instead of M2 to M7 took hold at FF from -106.8 to -72.9 ps. Routing the 10% most
critical nets first, with wire resistance weighed, took setup at SS from -276.2 to -39.1 ps and
hold at FF to -13.4 ps: without it, the held partial-round result's nets took detours of twice
their length through the crowded centre band.

.. table::

   =====================================  ============  ============  ============  ============
   figure                                 run 09 base   clocks M4-M7  critical      run 10
   =====================================  ============  ============  ============  ============
   placement                              run 09        run 09        run 09        run 10
   setup WNS at SS                        -289.3 ps     -276.2 ps     -39.1 ps      -205.5 ps
   hold WNS at FF                         -106.8 ps     -72.9 ps      -13.4 ps      -128.2 ps
   wire length                            1,056,912 um  1,059,248 um  1,043,787 um  1,122,861 um
   overflow                               0             0             0             41
   =====================================  ============  ============  ============  ============

On run 10's spread placement the same options did much worse. The clock nets of the linear
layer's gated groups now span most of the die (``clknet_1_0_0_u_linear_layer.fifth_clock``,
13 pins, 199 um of half-perimeter and 434 um of routing guide), so those groups' clocks arrive
late: the worst hold endpoints are scan inputs of ``u_linear_layer.fifth_value``, whose clock
came 160 ps after the launching register's at FF. Global routing also left 41 edges over by one
track at x 81 to 105 um, y 34 to 49 um, and now goes on with them (``-allow_congestion``).

The stage's repairs then ran with caps. Setup repair, capped at 500 iterations after it had run
for a quarter of an hour on 1,232 failing endpoints in an earlier attempt, took setup at SS from
-205.5 to -74.0 ps in 26 minutes. Hold repair found 949 failing endpoints and placed 849 hold
buffers in 80 minutes. It was allowed to cost setup, and it did: hold is met (15.2 ps at SS,
3.9 ps at FF), but setup at SS fell to -347.5 ps (TNS -83.3 ns), because the hold misses come
from the late gated clocks and their fixes sit on paths that are also critical for setup.

Detailed routing
----------------

Detailed routing runs its first pass only, since each pass takes 35 to 50 minutes on this
design. A trial of the first pass on the globally routed database before its repair gave
37,999 violations in 43 minutes on six threads. The run's own first pass took 42 minutes on
eight threads and 31 GB:

.. table::

   ==============  ======  ======  ======  ======  ======  ======  ======
   kind            M2      M3      M4      M5      M6      M7      cuts
   ==============  ======  ======  ======  ======  ======  ======  ======
   EOL keep-out    10,936  1,434   1,718   366     256     60      0
   recheck         3,233   2,514   1,036   602     515     148     0
   short           2,704   720     698     304     795     260     224
   EOL spacing     2,117   430     351     64      53      15      0
   metal spacing   778     1,889   618     215     508     132     0
   cut spacing     0       0       0       0       0       0       1,213
   ==============  ======  ======  ======  ======  ======  ======  ======

The table leaves out 56 markers on M1 and one corner spacing on M4, which make up the total of
36,963.

In the trial's report, 3,536 of the 32,477 markers lie in one window of 26 by 27 um at x 78 to
104 um, y 54 to 81 um, and the four windows around it hold 7,900 more. That window is 56% full,
with 1,892 cells of the linear layer's logic and 635 hold buffers, next to the overflowed edges
of global routing.

Final layout
------------

The ECO stage extracted the routed wires and, with 32,193 violations in the router's report,
left the layout unchanged. The final stage filled the rows with fillers of each threshold
voltage, and the GDS streamed with every cell's layout; the SRAMs stay LEF abstracts.

.. table::

   ==================================  ===========  ===========
   figure, extracted                   SS           FF
   ==================================  ===========  ===========
   setup WNS                           -327.5 ps    140.2 ps
   setup TNS                           -76.0 ns     0
   hold WNS                            17.2 ps      -12.1 ps
   core_clk skew, all registers        216.6 ps     158.6 ps
   core_clk skew, ungated registers    77.3 ps      40.7 ps
   hclk skew                           40.5 ps      31.3 ps
   ==================================  ===========  ===========

The gated registers' clocks span 316.7 to 533.3 ps at SS against 338.9 to 458.7 ps after the
clock tree, from ``scripts/clock_report.tcl`` on the final layout and on the repaired tree.

Sign-off
--------

``signoff run signoff/smu.toml`` in full, both modes, on run 10's files. The pending list of
run 09 still named the checks that needed a routed layout, so eight checks that passed failed on
their stale rows only (antenna, power, parasitics, corners, sdc, constrained, exceptions) or on an
unrecorded figure (record). The list now holds run 10's misses:

.. table::

   ============  ==================================================================================
   check         run 10
   ============  ==================================================================================
   slack         setup -327.5 ps at SS (910 endpoints), -9.9 ps at TT; hold -12.1 ps at FF
   electrical    143 pins over the 320 ps slew limit at SS, one output at 59.7 fF against 46.1 fF
   clocks        core_clk port skew 54.5 ps against 45.5 ps; clock slew 72.1 ps against 60 ps at TT
   ir            3.96% on VDD, 3.52% on VSS, against 3%
   routing       71,212 violations in 46 rules
   drc           35,631 markers in 20 rules on 89 of 442 windows; 29 M2 shapes missing from the GDS
   lvs           1,822 shorts; the same 29 missing shapes
   rtl           3,678 of 9,909 registers differ
   ============  ==================================================================================

Power on the bench's workload is 85.2 mW, 48.7 mW of it in the SRAMs' Liberty figures. A second
full run with ``--record`` and the renewed list wrote ``runs/signoff.csv`` and ended SIGNOFF
OPEN, with 20 checks passed and these eight open.

Own checks
----------

All nine own checks of ``make signoff`` passed on the final layout: the scan shift through the
16 chains of the final netlist (10,112 flops), the four-state reset simulation, the SLVT share
(7.4% of 100,085 cells), the floorplan and scan check, the lane stage spread (60.5 ps against
100 ps), the cell count (14,700 hold buffers, 12,643 um2), the fanout (at most 32), and the
regions. The SDC sets no clock slew limit, so the clock slew script has nothing to judge; the
clocks check of sign-off judges its own 60 ps limit. The floorplan check first stopped on a
routed trial database (a wire method that this OpenROAD lacks, and fillers counted into the
utilization) and was mended before the run.

What is open
------------

- The spread placement made the gated clock groups of the linear layer late after routing. Run
  09's denser placement gave far better timing at global route with the same options, but its
  detailed routing is untried; the gated groups need keeping together or balancing either way.
- One detailed-routing pass leaves the layout unusable for LVS and DRC. The hot spot near
  x 78 to 104 um, y 54 to 81 um needs room before more passes are worth their time.
- The 29 M2 shapes missing from the GDS were not traced.
- The hold repair at global route took 80 minutes on one thread, and the setup repair there was
  capped at 500 iterations.
