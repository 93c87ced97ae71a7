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

In scan shift both clocks run at 10 ns from the test clock, with ``scan_en`` and ``test_mode``
at 1. The block has 16 scan chains, 15 on ``core_clk`` and one on ``hclk`` (``scan_in[15]`` to
``scan_out[15]``). The chains invert, because ASAP7 scan flops have only an inverted output, and
the exact chain lengths come with the hand-off netlist.

Resets
------

``core_rst_n`` may be asserted and released asynchronously. The block synchronizes both edges.
``hresetn`` must be synchronous to ``hclk`` and meet the AHB input budget, because it resets the
``hclk`` domain directly. With the functional clocks, hold ``core_rst_n`` low for at least 9
``core_clk`` cycles (8.2 ns) and ``hresetn`` for at least 4 ``hclk`` cycles (10 ns). For other
clock periods, take the minimum lengths from the BAGPIPE-SMU interface document, section Resets.
The two resets may be asserted and released in any order, and the AHB manager must drive
``htrans`` to IDLE while ``hresetn`` is low.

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

In scan shift every port has 3 ns (30% of the 10 ns shift period) in and out.

``cfg_irq`` comes straight from a register on ``hclk``. If your interrupt controller runs on
another clock, synchronize it there.

Pins and power
--------------

The die is 259.632 x 163.080 um (42,341 um2), with the core 257.472 x 160.920 um (41,432 um2)
inset by 1.08 um on every side. This outline is fixed at RTL freeze.
The pins are placed on routing tracks clear of the power straps. The coordinates below are along
the edge, from the die's south-west corner.

============  =====  ====================  =============================================================
Edge          Layer  Span (um)             Pins
============  =====  ====================  =============================================================
west          M6     y = 39.9 to 121.9     ``s_axis_*`` (260 pins), over the span of the ingress buffer
east          M6     y = 56.7 to 102.5     ``m_axis_*`` (268 pins), over the span of the egress buffer
north         M5     x = 139.7 to 144.8    ``core_clk`` and ``core_rst_n``, between ST1 and DF
north         M5     x = 185.1 to 257.6    ``hclk``, ``hresetn``, the AHB-Lite ports and ``cfg_irq``
                                           (89 pins), east of DF
south         M5     x = 2.0 to 257.6      ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``
                                           (34 pins), ``scan_in[i]`` beside ``scan_out[i]``
============  =====  ====================  =============================================================

The exact pin order is in the hand-off LEF. The block is built in orientation R0. Another
orientation moves the stream pins to other edges, so you should keep R0 unless the neighbours
move with it.

The supply pins are the VDD and VSS straps on M9, 1.6 um wide at a pitch of 21.6 um. Connect
the chip grid to every strap. Signals inside the block use M1 to M7, and the block's own grid
uses M7 sparsely and M8 and M9 fully, so you may route over it on M8 and M9 only between its
straps. The block holds its own static IR drop to 3% of the supply on each rail, measured from
its M9 pins with 3 mW for each of its eight macros. The drops of the chip grid and the block
add, so the chip grid must keep its own drop to the block pins within the chip's remaining
share.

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

Hand-off views
--------------

``make`` builds GDS, LEF, Liberty, the final netlist, SPEF and SDC for each mode. The macro views
behind them are typical only, so every timing figure through a macro is an estimate.
