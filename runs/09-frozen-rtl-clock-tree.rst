Run 09: the frozen RTL through the clock tree
=============================================

The frozen RTL of run 08, from its placed database through the clock-tree stage and the repair
after it, with the flow of run 07. The placement was made by ``make ci`` on a clean copy with four
threads, and the later stages ran on eight.

.. table::

   ==================================  ===========  ===========  ===========
   figure                              run 07 SS    run 09 SS    run 09 FF
   ==================================  ===========  ===========  ===========
   setup WNS after the tree            -100.1 ps    -40.2 ps     184.5 ps
   setup TNS after the tree            -55.8 ns     -1.4 ns      0
   hold WNS after the tree             -86.6 ps     -69.2 ps     -53.5 ps
   setup WNS after repair              -51.1 ps     8.6 ps       197.8 ps
   setup TNS after repair              -16.5 ns     0            0
   hold WNS after repair               -6.0 ps      -9.9 ps      -19.6 ps
   ==================================  ===========  ===========  ===========

Setup is met at both corners after the repair, which took three minutes instead of twelve. Hold
repair found 7,790 failing endpoints and stopped short of its 15 ps margin (RSZ-0064) at -9.9 ps
at SS and -19.6 ps at FF, as in run 07.

Cells after the repair, by ``scripts/cell_count.tcl``:

.. table::

   ===============  ========  ========
   kind             run 07    run 09
   ===============  ========  ========
   placed cells     102,413   95,844
   hold buffers     13,463    12,038
   without hold     88,950    83,806
   cell area        13,039    12,245 um2
   SLVT share       7.4%      6.4%
   ===============  ========  ========

Clock arrival at the register clock pins, from ``scripts/clock_report.tcl`` (ps, late at SS and
early at FF):

.. table::

   ==========  =======  =====  =======  =======  =======
   clock       kind     pins   SS mean  SS skew  FF skew
   ==========  =======  =====  =======  =======  =======
   core_clk    ungated  2130   383.4    55.6     34.4
   core_clk    gated    7629   383.4    116.4    62.5
   core_clk    SRAM     8      410.4    44.8     35.3
   core_clk    all      9767   383.4    123.9    82.9
   hclk        all      331    165.2    27.5     23.4
   ==========  =======  =====  =======  =======  =======

The clock gates still spread the gated registers over 116 ps, as in run 07, and the hold buffers
are the price of that spread.

Global routing
--------------

Global routing of this database (signals and clocks on M2 to M7, adjustment 0.25) had no
overflow, with 97,937 nets and 1,056,912 um of wire (M2 the fullest at 44.2%). Before the stage's
repair it gave:

.. table::

   ==================================  ===========  ===========
   figure                              SS           FF
   ==================================  ===========  ===========
   setup WNS                           -289.3 ps    97.5 ps
   setup TNS                           -171.5 ns    0
   hold WNS                            -90.4 ps     -106.8 ps
   ==================================  ===========  ===========

So the placement estimate was about 300 ps optimistic here, against about 120 ps in run 07.
Of the 2,000 worst setup endpoints, 1,867 are context state values of the linear layer. The
worst path leaves ``u_linear_layer.partial_held[9]``, which now feeds the fifth-stage adders of
every state element of all four contexts, and its wires dominate: a BUFx3 on the way takes
240 ps and the last AOI21 197 ps, each driving a long net. The worst hold path at FF ends on a
digest register whose leaf clock buffer takes 148 ps at FF on an 11.9 fF net, so the routed
clock leaves differ much more than the tree's M5 estimate assumed. The stage's repair was still
running when this record was written, and its result is not part of this record.

Measured on every core_clk register clock pin at SS, the routed clock arrivals span 333.5 to
515.5 ps (182 ps), against 124 ps with the tree's estimate. A global route with the clocks held
to M5 to M7 was tried as well: the router dropped the non-default rules of clock nets to reduce
congestion (GRT-0273) and had not finished after 35 minutes, so it was stopped.

The next steps follow from this: keep the clock nets on upper layers that can take them (M4 to
M7 is the next to try), give the placement stages a wire estimate nearer to the global route's,
and place or copy the held partial-round result per context, so that its nets stay short.
