BAGPIPE-SMU design review
=========================

The plan was read against the requirements by reviewers who had no part in it, each looking for
one kind of failure: ordinary operation, limits with errors and mode changes, and the budgets.
Every finding came with a failing case. The plan was then fixed, and the fixes relax no target.
A later change to the control logic had the same kind of review, and its four cases are listed
as C1 to C4. The right-hand column names the test or run that must show each fix. A name marked
"planned" is not yet in the testbench or the run records.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - R1
     - Four contexts that start together never leave lockstep, since their partial rounds do not
       collide. Each full round then asks for 64 lane slots, which two lanes give in 32 cycles
       rather than 19, and the estimate came to 113.75 cycles a compression against 112.
     - Contexts 0 and 1 have issue priority over 2 and 3, so the two pairs drift half a
       compression apart (refined by C3).
     - planned: schedule model from a synchronized start after reset and after a flush, and the
       sustained bench workload reporting ``bench_cycles_per_compression`` at most 112
   * - R2
     - An error pulse lasts one core cycle. Sampled by a two-flop synchronizer on ``hclk`` it is
       caught about a third of the time, and four errors within 7.3 ns count as fewer. A core
       counter synchronized bit by bit can read 0x1FF on its way from 0x0FF to 0x100.
     - The counters and sticky bits stay in the core and are read and cleared through the
       handshake. Only the sticky levels cross.
     - planned: bench test with back-to-back bad updates of each kind, checking exact counts,
       sticky bits and ``cfg_irq``
   * - R3
     - With ``hresetn`` behind a two-flop synchronizer the subordinate stays in reset for two
       edges after the release while ``hreadyout`` reads 1, so a write of ENABLE in the first
       cycle is lost with an OKAY response.
     - ``hresetn`` is the synchronous reset of the ``hclk`` domain, timed as an AHB input, and
       ``hreadyout`` is held at 1 during the reset.
     - planned: bench test with an AHB write and read in the first cycle after ``hresetn``, alone
       and together with ``core_rst_n``
   * - R4
     - The defaults window was opened from a stale ``hclk`` copy of ENABLE and idle. A write of
       ENABLE = 0 followed at once by a defaults read meets a context's prefetch of D[64] on the
       single port, and either the root or the read is wrong with no error.
     - The core forms the stopped flag, and the AHB handshake is a fifth requester of the
       defaults port (refined by C4).
     - planned: bench test that disables and at once accesses the defaults with an update in
       flight, expecting ERROR or wait states, and every result equal to the model's
   * - R5
     - Lane stages cut by function are unbalanced: the partial products take about 50 ps and a
       31-row compressor 640 to 860 ps, a spread of 580 ps against the 100 ps limit, and the
       compressor alone can miss setup.
     - The stages are cut by delay, about 430 ps of logic each. The compressor stops at two
       carry-save rows that the reduction folds directly, so no stage holds a 62-bit add.
     - planned: per-stage slack report from placed timing at SS, with a spread of at most 100 ps
       over the ten stages
   * - R6
     - The north row put 114.75 um of macros and channels into 123 um and left DF facing an
       8.25 um gap. The south row needed 81.5 um in 80, and the dispatcher channel was 14.56 um
       against the 15 um rule for tap cells.
     - The rows start at 52 um with DF at 148.5 um and two 15 um channels, and the ingress band is
       49 um wide.
     - planned: floorplan check in CI of macro positions, orientations, and channel widths of at
       least 15 um where cells sit
   * - R7
     - Both lanes, the linear layer and the round sequencer, 32,000 of 47,000 cells, in a
       137 x 57 um band start at 64% before the clock tree, hold and repair buffers.
     - Lane 1 and the round constants move south-east of ST3.
     - planned: density map after global placement and per-region utilization in the run records
   * - R8
     - The cell estimate left out hold buffers. The 1,868 macro inputs with a 50 ps hold need two
       to five buffers each, and scan adds about one for every four flops, so the placed count
       comes to about 58,000 rather than 52,000.
     - Hold buffers are counted, the SRAM clock pins hang on the register tree after clock-tree
       synthesis, and the registers beside the macro pins are removed, since a read needs about
       400 ps of 909.
     - planned: cell counts after synthesis, placement and clock-tree synthesis, with hold
       buffers counted apart, in the run records
   * - C1
     - With the asynchronous assertion of ``core_rst_n`` used directly, flops with a synchronous
       reset on either side of a clock edge can see it at different edges, and a defaults row's
       data can be written into another row.
     - Both edges of the core reset pass through the synchronizer's flops. Only the registered
       reset is used in the core and on the ``s_axis_tready`` gate, and its cycles count in the
       minimum reset length.
     - planned: bench tests of ``core_rst_n`` at its minimum length, alone and with ``hresetn``,
       from a random start and in each cycle of a table transfer
   * - C2
     - A single previous-key copy shared by the dispatcher and the stack sequencer is cleared by
       a flush that arrives while 20 updates of the old batch are still queued, and those updates
       then fold against the wrong key, so the roots are wrong.
     - The dispatcher keeps its own previous key and valid bit per context, updated on acceptance
       and cleared by the accepted flush. The stack sequencer keeps a separate copy, cleared when
       it takes the marker.
     - planned: bench test of a flush behind a full queue, and model comparison of every root
   * - C3
     - Pair priority alone starves the low pair's partial rounds, about 118 cycles a compression
       with equal work in every context.
     - Partial-round elements issue first, whichever their context, and the pair priority applies
       only between full-round elements. The schedule model gives 127.50 for pair priority alone
       and 96.70 with this rule on the sustained workload (BAGPIPE-SMU specification, section
       Schedule and throughput).
     - planned: schedule model with equal work per context and the real queue limits, and the
       sustained bench workload
   * - C4
     - A defaults write in the transfer after a write of ``CTRL.ENABLE`` = 1 passes the
       ``hclk`` check of STOPPED, which lags the core, and can reach the table after the core has
       started.
     - The core checks its own stopped state when it serves a table request and refuses
       otherwise. The access gets ERROR and the table is unchanged.
     - planned: bench test of ENABLE = 1 followed at once by a word-7 write, checking the
       response against the table contents

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - R9
     - ``s_axis_tready`` stays high until the first edge after the reset is asserted, so a beat is
       taken and then lost.
     - ``s_axis_tready`` is gated by the asserted reset (since C1, the registered reset).
     - planned: bench test of a core reset with a beat offered at its first edge
   * - R10
     - The order check drops key 0 as the first key after reset, and a new batch that starts below
       the last key of the previous batch.
     - A valid bit for each context's previous key, cleared by reset and by the flush.
     - planned: bench tests of key 0 first after reset, and of a batch that starts low after a
       flush
   * - R11
     - A disable that lands between a key beat and its value beat leaves half an update queued.
     - ``CTRL.ENABLE`` acts only between packets.
     - planned: bench test of a disable between the two beats
   * - R12
     - A flush marker in four queues and a key beat in the next cycle make five writes due in two
       cycles on a single-port buffer.
     - The markers are written over four cycles with ``s_axis_tready`` low.
     - planned: bench tests of a flush followed at once by a key beat, and of two flushes in a row
   * - R13
     - Key 5 after key 4 pushes at depth 64 while the prefetch for the next fold reads depth 64 on
       the same port.
     - Every digest is written into the stack when it is produced and a push only sets a valid
       bit. The sibling is read just in time, after the write, so no forwarding path is needed.
     - planned: bench test of keys 4, 5 and 8 in one context
   * - R14
     - Depth 64 needs a 65th row in a 64-row macro.
     - Depth d is stored in row d mod 64.
     - planned: model and bench cases that use D[64] and a depth-64 stack entry
   * - R15
     - The ports that cross the macros from west to east were planned on M5 and M7, which are
       vertical.
     - The ports cross on M6.
     - planned: pin placement script and the pin check in CI
