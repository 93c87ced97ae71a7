BAGPIPE-SMU integration notes
=============================

BAGPIPE-SMU is a hard block for the rollup prover ASIC, which carries eight instances. Each
instance sits between a DDR5 memory controller's read path on its west side and a trace writer on
its east side, and is configured over the fabric's AHB-Lite bus from its north side. The ports and
registers are specified in the BAGPIPE-SMU interface document, and the block's function, clocks
and floorplan in the BAGPIPE-SMU specification. These notes list what you must provide when you
place an instance.

Clocks
------

=========  ========  ==================================================================
Clock      Period    Source and expectations
=========  ========  ==================================================================
core_clk   909 ps    The DFI clock of the neighbouring DDR5-4400 controller at 1:2.
                     The ingress stream is registered on this clock on both sides with
                     no crossing, so you must deliver the same clock, or its phase, at
                     the block boundary, balanced to the mean arrival at the
                     controller's stream registers.
hclk       2.5 ns    The fabric clock at 400 MHz. It is asynchronous to ``core_clk``,
                     and every crossing between the two is inside the block.
=========  ========  ==================================================================

Each clock has its own tree inside the block, built from its port. The clock arrival at the
block's register and SRAM clock pins (least, mean and greatest, late at SS and early at FF) is in
the final clock report that the flow writes with the layout
(``build/flow/reports/clock_final.txt``). The mean is the reference of every port budget below,
and of the balance that ``core_clk`` needs with the controller.

Crossings between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every crossing is in the configuration block (instance ``u_config``), so you need no
synchronizer of your own for either clock. Levels pass through two-flop synchronizers, and the
data of the table handshake is held stable while its request or acknowledge is synchronized. The
only other asynchronous entry is ``core_rst_n``, which passes through the two flops of the core
reset synchronizer (``u_core_reset``).

=============  ===================================  ================  ========================================
Crossing       Signals in ``u_config``              Direction         Scheme
=============  ===================================  ================  ========================================
request        ``request_q``                        hclk to core_clk  two-flop synchronizer
enable         ``control[0]`` (CTRL.ENABLE)         hclk to core_clk  two-flop synchronizer
fabric reset   ``fabric_reset_q``                   hclk to core_clk  two-flop synchronizer
request data   ``request_kind``, ``request_row``,   hclk to core_clk  held from the request edge until the
               ``request_word``, ``request_mask``,                    acknowledge returns, and read only after
               ``staging``                                            the synchronized request
acknowledge    ``acknowledge``                      core_clk to hclk  two-flop synchronizer
status         ``sticky``, ``stopped``              core_clk to hclk  two-flop synchronizers
core reset     ``core_reset_flag``                  core_clk to hclk  two-flop synchronizer
response data  ``response_data``, ``refused_q``     core_clk to hclk  held from the acknowledge edge until the
                                                                      next serve, changed by neither reset,
                                                                      and read only after the synchronized
                                                                      acknowledge
=============  ===================================  ================  ========================================

The block's constraints bound every path between the two clocks with ``set_max_delay
-ignore_clock_latency`` of one core period (909 ps) in each direction and drop hold on them. The
bound keeps the bits of a held word within one core period of each other, so it must not be
lost. When you time the block from its netlist and SPEF, read its own SDC, and do not declare the
two clocks asynchronous with ``set_clock_groups`` over the block, because that removes the bound.
The Liberty views contain no crossing, since every one is internal.

Resets
------

``core_rst_n`` may be asserted and released asynchronously. The block synchronizes both edges.
``hresetn`` must be synchronous to ``hclk`` and meet the AHB input budget, because it resets the
``hclk`` domain directly. With the functional clocks, hold ``core_rst_n`` low for at least 9
``core_clk`` cycles (8.2 ns) and ``hresetn`` for at least 4 ``hclk`` cycles (10 ns). For other
clock periods, take the minimum lengths from the BAGPIPE-SMU interface document, section Resets,
under Minimum lengths. The two resets may be asserted and released in any order, and the AHB
manager must drive ``htrans`` to IDLE while ``hresetn`` is low.

At power-up, use this sequence:

1. Assert both resets for their minimum lengths with both clocks running, and release them.
2. Write every row of the defaults table that the block reads (rows 0 and 2 to 63) while
   STATUS.STOPPED reads 1. After a reset of the core domain it does so as soon as CORE_RESET
   reads 0.
3. Set the interrupt enables in CTRL, then ``CTRL.ENABLE``.
4. Start the update stream.

A core reset alone discards the open batch and every result not yet sent. The table survives both
resets, so you need not reload it after either.

Port timing
-----------

The budgets are the delays outside the block, counted from the mean clock arrival at the block's
registers. Every input is characterized with a BUFx2_ASAP7_75t_L driver and every output with
4 fF of load unless the table gives more. Every hold budget (minimum delay) is 0.

=============  ===========  ===========================================================
Interface      Clock        Budget outside the block (functional mode)
=============  ===========  ===========================================================
ingress        core_clk     364 ps input delay, and the same output delay on
                            ``s_axis_tready``. The controller must sit adjacent to the
                            west edge.
egress         core_clk     409 ps output delay and 10 fF of load on each output, and
                            409 ps input delay on ``m_axis_tready``. The trace writer may
                            sit across a routing channel.
AHB-Lite       hclk         1,250 ps in and out, ``hresetn`` included
cfg_irq        hclk         750 ps (30% of the period)
core_rst_n     core_clk     273 ps (30% of the period). The path to the reset
                            synchronizer is bounded to one core period.
scan ports     core_clk     273 ps for ``scan_en``, ``test_mode`` and chains 0 to 14
scan chain 15  hclk         750 ps for ``scan_in[15]`` and ``scan_out[15]``
=============  ===========  ===========================================================

In scan shift every port has 3 ns (30% of the 10 ns shift period) in and out, and
``core_rst_n`` reaches the core registers directly and is bounded by one shift period. There
``scan_en`` is timed as an input on both ``core_clk`` and ``hclk``, because its buffer tree
reaches the scan-enable pin of every scan flop on both clocks. Drive it from the rising edge of
the test clock, so that it changes no earlier than that edge and settles at the pins within 3 ns.
The path from one clock's edge to the other clock's flops is bounded by one shift period only, so
if the two clocks come from separate sources, every change of ``scan_en`` must meet the window of
both.

``cfg_irq`` comes straight from a register on ``hclk``. If your interrupt controller runs on
another clock, synchronize it there.

Configuration registers
-----------------------

The block decodes ``haddr[11:0]``. CTRL, STATUS, ERROR_CLEAR and the three error counters sit at
the bottom of the window, and the defaults table fills 0x800 to 0xFFF. The register map, the wait
states of each access and the ERROR responses are given in the BAGPIPE-SMU interface document,
section Configuration registers.

Pins
----

The die is 259.632 x 163.080 um (42,341 um2), with the core 257.472 x 160.920 um (41,432 um2)
inset by 1.08 um on every side. This outline is fixed at RTL freeze.

The pins are placed on routing tracks clear of the power straps, each bus in ascending bit order
and each group spread evenly over its span. The stream pins are on M6 and the others on M5. Every
pin reaches 0.5 um into the die from its edge, and is 0.032 um wide on M6 and 0.024 um on M5.
The positions below are pin centres along the edge, from the die's south-west corner, as placed
in the current layout.

=====  =====  =============================================================  ===================
Edge   Layer  Pins, in order from south to north or west to east             Centres (um)
=====  =====  =============================================================  ===================
west   M6     ``s_axis_tdata[0]`` to ``s_axis_tdata[255]``                   y = 40.1 to 119.9
west   M6     ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``,         y = 120.1 to 121.7
              ``s_axis_tready``
east   M6     ``m_axis_tdata[0]`` to ``m_axis_tdata[255]``                   y = 56.8 to 100.6
east   M6     ``m_axis_tid[0]`` to ``[1]``, ``m_axis_tuser[0]`` to ``[6]``,  y = 100.8 to 102.4
              ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
north  M5     ``core_clk``, ``core_rst_n``                                   x = 140.9 and 143.7
north  M5     ``hclk``, ``hresetn``, ``hsel``, ``haddr``, ``htrans``,        x = 185.7 to 202.7
              ``hwrite``, ``hsize``, ``hready``
north  M5     ``hwdata[0]`` to ``hwdata[31]``                                x = 203.4 to 228.9
north  M5     ``hreadyout``, ``hresp``                                       x = 229.6 and 230.4
north  M5     ``hrdata[0]`` to ``hrdata[31]``                                x = 231.1 to 256.5
north  M5     ``cfg_irq``                                                    x = 257.3
south  M5     ``scan_en``, ``test_mode``                                     x = 5.4 and 13.3
south  M5     ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]`` and so on      x = 20.6 to 253.8
              to ``scan_out[15]``, about 7.5 um apart
=====  =====  =============================================================  ===================

The spans follow the macros behind them. Ingress (260 pins) covers the ingress buffer IN0 less
1 um at each end, and egress (268 pins) the egress buffer EG less 0.5 um, so these pins come
about every 0.3 um on the west edge and every 0.17 um on the east edge, two M6 tracks apart at
the closest. ``core_clk`` and ``core_rst_n`` sit in the channel between the stack macro ST1 and
the defaults macro DF, and the 89 fabric pins run east of DF to 2 um from the north-east corner.
Each scan input sits beside its chain's output, chain 0 at the west end, in the same order as
the chains' stripes of flops (section `Scan chains`_).

The exact pin order is in the hand-off LEF. The block is built in orientation R0. Another
orientation moves the stream pins to other edges, so you should keep R0 unless the neighbours
move with it.

Power
-----

The supply pins are the VDD and VSS straps on M9, 1.0 um wide and running the height of the core
(y = 1.07 to 162.01 um): 48 VDD straps centred at x = 4.28 + 5.4 k um (k = 0 to 47) and 47 VSS
straps centred at x = 6.48 + 5.4 k um (k = 0 to 46). These are the positions in the current
layout, and the hand-off LEF gives the exact shapes. Connect the chip grid to every strap.

Inside the block the grid has these layers:

======  ============================================  ==========================================
Layer   Shapes                                        Use
======  ============================================  ==========================================
M1, M2  rails, 0.018 um wide, on every row            cell supplies
M5      straps 0.12 um wide at a 5.4 um pitch         over the cells and the macros, where they
                                                      meet the macros' M4 supply pins
M6      straps 0.288 um wide at a 5.4 um pitch        over the cells and the macros
M7      straps 0.544 um wide at a 21.6 um pitch over  join M6 to M8, which both run east to west
        the cells, and at a 5.4 um pitch over the
        macros
M8      straps 1.6 um wide, one of each rail every    mesh, with a strap of each rail centred on
        10.4 um (VDD centred at y = 9.6 + 10.4 k um,  every bump row
        VSS at y = 4.4 + 10.4 k um)
M9      straps 1.0 um wide, one of each rail every    mesh and supply pins
        5.4 um
======  ============================================  ==========================================

The block's static IR drop is analysed with each rail fed at 18 points on its M9 straps, in three
rows 52 um apart and six columns 43.2 um apart on every other strap. The VDD points are at
y = 20, 72 and 124 um, from x = 9.68 um, and the VSS points at y = 46, 98 and 150 um, from
x = 28.08 um, so each VSS point sits 18.4 um east and 26 um north of a VDD point. This array of about
43 by 52 um for each rail stands for your M9 grid, which will meet the straps at many points over
the block and not only at its edges. If your grid reaches the straps less often, the drop inside
the block is larger than the analysis shows.

The block's limit is a static drop of 3% of the supply on each rail, measured from these points
with 3 mW for each of its eight macros and the logic power from the activity of the sustained
workload. The drops of the chip grid and the block add, so the chip grid must keep its own drop
to the block pins within the chip's remaining share.

For the chip's power budget, read the block's power by its parts. Release 1.1 draws 90.0 mW at
TT on the sustained workload, as the sign-off power check gives it (run 20). Of that, 24.0 mW is
the 3 mW for each macro that the IR analysis assumes and that the check adds on top, and 24.7 mW
is the SRAM views' own power, almost all of it the 1.345 pJ that each view charges at its clock
pin on every edge, accessed or not. Both rest on the typical-only SRAM views and are estimates.
The logic draws the rest: 18.7 mW combinational, 13.1 mW in the clock network and 9.5 mW
sequential. For eight instances, multiply the logic and the views' own power by eight, and use
your own macro figure in place of the 3 mW allowance if you have one. The split by unit is in the
run record Run 20: power and cells of release 1.1. On main after release 1.1 each SRAM's clock is gated by
its access, which removes most of the views' clock-pin power.

Layers and routing blockage
---------------------------

Signals inside the block are routed on M2 to M7 and clocks on M4 to M7. M1 carries only cell
pins and the rails, and above M7 the block has nothing but its power grid on M8 and M9.

The hand-off LEF covers every layer from M1 to M9 with an obstruction over the whole outline,
apart from the pins, so your router will not cross the block, and you must route around it. The
only shapes of yours that may lie over the block are supply connections to its M9 straps, on the
same net and within the strap. Any other M8 or M9 wire over the block would short to its mesh.
Reach the signal pins from outside the outline on their own layer, M6 from the west and east, M5
from the north and south.

SRAM macros
-----------

The block holds eight SRAM macros, each behind a wrapper in the RTL. The positions are the
lower-left corners in die coordinates.

====  ======================================  ===============  ==================  ======  ================
Name  Instance                                Macro            Role                Orient  Position (um)
====  ======================================  ===============  ==================  ======  ================
IN0   ``u_ingress.u_ingress_ram_lo.u_macro``  fakeram_256x128  ingress buffer      MY      (1.08, 38.88)
IN1   ``u_ingress.u_ingress_ram_hi.u_macro``  fakeram_256x128  ingress buffer      R0      (32.94, 38.88)
ST0   ``u_stack.u_stack_ram0.u_macro``        fakeram7_64x256  stack of context 0  MY      (53.08, 114.48)
ST1   ``u_stack.u_stack_ram1.u_macro``        fakeram7_64x256  stack of context 1  MY      (101.47, 114.48)
ST2   ``u_stack.u_stack_ram2.u_macro``        fakeram7_64x256  stack of context 2  MY      (53.08, 2.16)
ST3   ``u_stack.u_stack_ram3.u_macro``        fakeram7_64x256  stack of context 3  MY      (101.47, 2.16)
DF    ``u_stack.u_defaults_ram.u_macro``      fakeram7_64x256  defaults table      MY      (149.85, 114.48)
EG    ``u_egress.u_egress_ram.u_macro``       fakeram7_64x256  egress buffer       R0      (225.29, 56.16)
====  ======================================  ===============  ==================  ======  ================

Both macros are the ASAP7 platform's memory abstracts from OpenROAD-flow-scripts, with a LEF and
one Liberty view each. That view is typical only (0.7 V, 25 C) and is read unchanged at every
corner, so the block's constraints derate every macro arc by 10% each way (0.90 early and 1.10
late) in place of the 5% that the other cells carry. Every timing and power figure through a macro
is therefore an estimate, and so are the block's own Liberty views on those paths. The platform has
no layout of either macro, so the GDS holds them as empty cells of the same names. The layout of a
real memory that matches the LEF must be merged in before tape-out.

Eight instances
---------------

The eight instances are identical and share nothing. Each needs its own ``core_clk`` from its
own controller, its own resets, its own AHB select, and its own interrupt line. Give each
instance its own address window of 4 KB, since the block decodes ``haddr[11:0]``. Each instance's
defaults table is loaded separately.

What the block expects of its neighbours
----------------------------------------

Memory side (ingress)
   Updates arrive as key and value beats, each context's keys strictly increasing within a
   batch, and a flush beat ends every batch. ``s_axis_tready`` drops for two cycles for every
   update that the block reads from its queues and for at least four cycles after each flush,
   so the controller must hold a beat until it is taken.

Trace writer (egress)
   One beat arrives for every compression, tagged with context and depth, and the root beat has
   ``m_axis_tlast`` set. The beats of different contexts interleave, so the writer must sort by
   ``m_axis_tid`` if it needs them by context. Holding ``m_axis_tready`` low stalls the whole
   block without loss, and a block held that way never reports STOPPED.

Fabric (configuration)
   The manager must issue word transfers only, accept wait states on the accesses that reach the
   core domain, and handle a two-cycle ERROR response.

Test modes and scan
-------------------

=====  =============  ============  ============================  =====================
Mode   ``test_mode``  ``scan_en``   Clocks                        Constraints
=====  =============  ============  ============================  =====================
func   0              0             core_clk 909 ps, hclk 2.5 ns  ``smu_top_func.sdc``
shift  1              1 to shift,   both at 10 ns                 ``smu_top_shift.sdc``
                      0 to capture
=====  =============  ============  ============================  =====================

``test_mode`` is a static control. At 1 it holds every clock gate open through the gate's test
enable, so every flop sees its clock, and it bypasses the two flops of the core reset
synchronizer, so that ``core_rst_n`` reaches the core registers directly. ``scan_en`` selects the
scan input of every scan flop. In functional mode both must be 0, the ``scan_in`` ports are
unused, and each ``scan_out`` follows the last flop of its chain.

To enter scan shift:

1. Run both clocks at the 10 ns shift period. They may come from one test clock, because no
   chain mixes the two clocks.
2. Set ``test_mode`` to 1 and keep it there for the whole test.
3. Hold ``core_rst_n`` and ``hresetn`` high. Both act through the flops' functional inputs, so
   they have no effect while shifting, but in test mode a low ``core_rst_n`` resets the core in
   a capture cycle at once, without the synchronizer's delay.
4. Set ``scan_en`` to 1 and shift. A chain is loaded after as many cycles as it has flops.

For a capture, set ``scan_en`` to 0 for a cycle. The shift constraints leave ``scan_en`` free and
time every path at 10 ns, so a capture at the shift period is covered. No at-speed capture is
constrained.

The SRAM inputs follow the shifting flops, so a test can write the macros. The macros are not on
the chains and the block has no memory test of its own. After a test, set ``scan_en`` and
``test_mode`` to 0, apply both resets for their minimum lengths with the functional clocks, and
load the defaults table again.

Scan chains
~~~~~~~~~~~

Full scan covers every flop except the two flops of the core reset synchronizer, in 16 chains, 15
on ``core_clk`` and one on ``hclk``. The core flops are split by location into 15 stripes of equal
flop count from west to east, chain 0 the westernmost, and each stripe is stitched north along its
western half and back south along its eastern half. Chain 15 holds every ``hclk`` flop, which are
those of the configuration block. The stages of each synchronizer stay together and in order.

==================================  ========  ==========
Chains (releases 1.0 and 1.1)       Clock     Flops each
==================================  ========  ==========
0, 2, 4, 5, 7, 10 and 12            core_clk  653
1, 3, 8, 9, 11, 13 and 14           core_clk  652
6                                   core_clk  654
15                                  hclk      331
==================================  ========  ==========

After the clock tree is built each chain is reordered so that flops on one clock leaf follow each
other, which avoids hold misses between neighbours on different leaves. The reordering keeps every
flop on its chain. The clock-tree stage's copies of the registers that drive the clock gates'
enables join the chain behind their register, so a chain can grow by a flop or two after
stitching; the lengths above are those of the netlists of releases 1.0 and 1.1. ASAP7 scan flops have only an inverted
output (QN), and each flop passes its bit on from it, so a chain of odd length delivers its input
inverted at ``scan_out`` (chains 0, 2, 4, 5, 7, 10, 12 and 15 above) and one of even length
does not. The
hand-off netlist lists the ``scan_in`` and ``scan_out`` ports and, between them, the flops of each
chain in order, from which your pattern generator takes the chains. The lengths depend on the
number of register copies that placement makes, so take them from the netlist of the release that
you use.

Hand-off views
--------------

``make signoff`` runs the flow to GDS and then writes the views into ``build/views``, each timing
view in an OpenROAD session of its own. You can write them from an existing final database with
``make -C flow views``.

===========================  =================================================================
File                         Content
===========================  =================================================================
``smu_top.gds``              Layout, with the SRAMs as empty cells
``smu_top.lef``              Abstract with the signal pins, the M9 supply pins and an
                             obstruction over the outline on M1 to M9
``smu_top.v``                Final netlist with the scan chains stitched, without fillers,
                             taps or supply pins
``smu_top_power.v``          The same netlist with the VDD and VSS connections
``smu_top_ss.lib``           Timing model at SS, functional mode
``smu_top_tt.lib``           Timing model at TT, functional mode
``smu_top_ff.lib``           Timing model at FF, functional mode
``smu_top_ss.spef``,         Parasitics of the final layout, one extraction
``smu_top_tt.spef``,
``smu_top_ff.spef``
``smu_top_func.sdc``         Functional constraints
``smu_top_shift.sdc``        Scan shift constraints
``smu_top_views.sdc``        The functional constraints from which the Liberty views were
                             written
``manifest.sha1``            SHA-1 of every file above
===========================  =================================================================

The Liberty views were written from the functional constraints with ``set_driving_cell``
removed, because the timing-model writer would otherwise count the BUFx2 driver into every input
arc. Your tools time your own driver against the view. The views cover functional mode only, so
for scan shift you time the netlist with its SPEF and ``smu_top_shift.sdc``.

The kit has one set of extraction rules, so the three SPEF files are copies of the one
extraction and there is no RC corner. Every corner's timing differs only by its cell libraries.

The SDC views are the block's own constraint files. They source the sign-off command's SDC helper
(``/opt/signoff/sdc.tcl``), whose ``at_mean_arrival`` references every port budget to the mean
clock arrival at the block's registers, so you read them where that command is installed.

``make signoff`` also writes the per-stage slack report (``build/flow/reports/stage_slack.txt``)
and the cloning report (``build/flow/reports/cloning.txt``) on the final layout.

Known limitations
-----------------

The views of release 1.1 are written from run 20's final layout, which the whole sign-off run
passed (SIGNOFF PASS) with nothing pending. Release 1.1 carries two faults of the configuration
handshake under a core reset (BAGPIPE-SMU design review, H1 and H2): a refused defaults access
cut by a core reset can end with OKAY, and a row write or clear taken as a core reset ends can
end with ERROR and still be performed. With release 1.1, assert ``core_rst_n`` only while no
handshake access is in progress, and start none from the assertion of a core reset until
STATUS.CORE_RESET reads 0 after it. Main mends both faults but is not signed off and has not
been released. On the last finished layout of its RTL (run 31, commit 131d18a) the whole
sign-off run ended SIGNOFF FAIL on hold in shift mode (-27.9 ps at TT, from ``scan_en`` to 40
scan-enable pins), which stands in the pending list, while every project check passed, lane 0's
stage balance among them. Main's flow buffers those pins in its port hold stage, but no layout
of main's commit has been read to its end. The last layout that ended SIGNOFF PASS (run 29,
commit 24aa515) fails the project's lane stage check (212.8 ps against 100 ps) and is not signed
off either. The figures are in the README, sections Layouts and Targets and results, and in the
release notes.

* The margins are thin: setup at SS +2.1 ps, hold at FF +3.9 ps, and the worst slew at SS 0.7 ps
  under the 320 ps limit. Your own timing of the block, with another extraction or another
  clock at its port, can land on either side of zero at those endpoints.
* ``core_clk`` skew over the block's registers and SRAM clock pins is 85.5 ps at SS, above the
  50 ps that the project aims at. The port registers are within 22.2 ps of the mean arrival,
  inside the 45.5 ps that the port budgets allow for.
* The DRC check ran on 89 of the die's 442 windows, drawn by the sign-off command; the others were
  not checked.
* The SRAM views are typical only and their layouts are absent (section `SRAM macros`_).
* The kit has no antenna rules, so no antenna check is made, and no LVS deck, so the LVS check
  traces metal to cell pins instead of comparing devices.
* The logic-depth changes in the frozen RTL rest on simulation. No equivalence proof between
  the RTL before and after them was run.
* The block has about 94,000 cells, twice the planned count, the linear layer being the largest
  unit. Two lanes are the fewest that meet the throughput.
* One mutant survives the testbench. It keeps a forward flag out of the core reset, and a proof
  shows that it changes no output under resets of the specified minimum length.
* The four-state reset simulation runs on a flat Verilog copy elaborated by Yosys, because Icarus
  cannot read some of the RTL's SystemVerilog forms.
