BAGPIPE-SMU design review
=========================

The plan was read against the requirements by reviewers who had no part in it, each looking for
one kind of failure: ordinary operation, limits with errors and mode changes, and the budgets.
Every finding came with a failing case. The plan was then fixed, and the fixes relax no target.
A later change to the control logic had the same kind of review, and its four cases are listed
as C1 to C4. The SRAM clock gates, added after RTL freeze, had a review of their own (G1 to G7). The build exposed three more faults, listed as B1 to B3. Two faults of the configuration handshake under a core reset were found after release 1.1, which carries them, and are listed as H1 and H2. The right-hand column
names the test or run that covers each fix. A bench run is one of the nine runs of
``tb/smu_tb.sv`` (``+test=NAME``), and a unit case is named by its file and case.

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
     - Bench run workload, synchronized start after reset and after a flush (106.84 cycles a
       compression). ``tests/model/test_schedule.py``, cases test_two_lanes_meet_goal and
       test_lockstep_misses_goal
   * - R2
     - An error pulse lasts one core cycle. Sampled by a two-flop synchronizer on ``hclk`` it is
       caught about a third of the time, and four errors within 7.3 ns count as fewer. A core
       counter synchronized bit by bit can read 0x1FF on its way from 0x0FF to 0x100.
     - The counters and sticky bits stay in the core and are read and cleared through the
       handshake. Only the sticky levels cross.
     - Bench run errors (back-to-back errors of each kind, saturation, ``cfg_irq`` per enable).
       ``tests/config``, case error_counters
   * - R3
     - With ``hresetn`` behind a two-flop synchronizer the subordinate stays in reset for two
       edges after the release while ``hreadyout`` reads 1, so a write of ENABLE in the first
       cycle is lost with an OKAY response.
     - ``hresetn`` is the synchronous reset of the ``hclk`` domain, timed as an AHB input, and
       ``hreadyout`` is held at 1 during the reset.
     - Bench run fabric_reset, alone and with ``core_rst_n``. ``tests/config``, case
       first_cycle_after_reset
   * - R4
     - The defaults window was opened from a stale ``hclk`` copy of ENABLE and idle. A write of
       ENABLE = 0 followed at once by a defaults read meets a context's prefetch of D[64] on the
       single port, and either the root or the read is wrong with no error.
     - The core forms the stopped flag, and the AHB table request shares the defaults port
       with the context reads (refined by C4).
     - Bench run config (disable, then at once a defaults read and a row write with an update
       in flight). ``tests/config``, case defaults_window
   * - R5
     - Lane stages cut by function are unbalanced: the partial products take about 50 ps and a
       31-row compressor 640 to 860 ps, a spread of 580 ps against the 100 ps limit, and the
       compressor alone can miss setup.
     - The stages are cut by delay, about 430 ps of logic each. The compressor stops at two
       carry-save rows that the reduction folds directly, so no stage holds a 62-bit add.
     - ``scripts/lane_stage_timing.sh`` (unit estimate), run 02 (280 ps), run 04 (99.4 ps
       after leakage recovery) and run 08 (80.2 ps), measured by ``scripts/lane_stage_slack.tcl``
   * - R6
     - The north row put 114.75 um of macros and channels into 123 um and left DF facing an
       8.25 um gap. The south row needed 81.5 um in 80, and the dispatcher channel was 14.56 um
       against the 15 um rule for tap cells.
     - The rows start at 52 um with DF at 148.5 um and two 15 um channels, and the ingress band is
       49 um wide.
     - ``scripts/check_floorplan.tcl`` (``make check-floorplan``, in CI)
   * - R7
     - Both lanes, the linear layer and the round sequencer, 32,000 of 47,000 cells, in a
       137 x 57 um band start at 64% before the clock tree, hold and repair buffers.
     - Lane 1 and the round constants move south-east of ST3.
     - ``scripts/density_map.tcl`` and ``scripts/region_utilization.tcl``, run 04 (centre band
       58.2%, south-east 37.0%)
   * - R8
     - The cell estimate left out hold buffers. The 1,868 macro inputs with a 50 ps hold need two
       to five buffers each, and scan adds about one for every four flops, so the placed count
       comes to about 58,000 rather than 52,000.
     - Hold buffers are counted, the SRAM clock pins (since G1, their clock gates' clock pins)
       hang on the register tree after clock-tree synthesis, and the registers beside the macro pins are removed, since a read needs about
       400 ps of 909.
     - ``scripts/cell_count.tcl``, runs 01, 02 and 04 (hold buffers counted apart), and run 10
       (13,084 hold buffers after the clock tree and its repair, 14,700 of 100,085 cells on the
       routed layout)
   * - C1
     - With the asynchronous assertion of ``core_rst_n`` used directly, flops with a synchronous
       reset on either side of a clock edge can see it at different edges, and a defaults row's
       data can be written into another row.
     - Both edges of the core reset pass through the synchronizer's flops. Only the registered
       reset is used in the core and on the ``s_axis_tready`` gate, and its cycles count in the
       minimum reset length.
     - Bench run both_resets. ``tests/config``, case reset_in_handshake (each reset in each cycle
       of a handshake, at five clock ratios)
   * - C2
     - A single previous-key copy shared by the dispatcher and the stack sequencer is cleared by
       a flush that arrives while 20 updates of the old batch are still queued, and those updates
       then fold against the wrong key, so the roots are wrong.
     - The dispatcher keeps its own previous key and valid bit per context, updated on acceptance
       and cleared by the accepted flush. The stack sequencer keeps a separate copy, cleared when
       it takes the marker.
     - Bench run batches (flush with 20 updates queued in context 0, then key 0 at once)
   * - C3
     - Pair priority alone starves the low pair's partial rounds, about 118 cycles a compression
       with equal work in every context.
     - Partial-round elements issue first, whichever their context, and the pair priority applies
       only between full-round elements. The schedule model gives 127.50 for pair priority alone
       and 96.70 with this rule in its long case (BAGPIPE-SMU specification, section Schedule and
       throughput).
     - ``model/schedule.py`` (``make schedule``), ``tests/perm/run.sh`` (107.78 with equal work)
       and bench run workload
   * - C4
     - A defaults write in the transfer after a write of ``CTRL.ENABLE`` = 1 passes the
       ``hclk`` check of STOPPED, which lags the core, and can reach the table after the core has
       started.
     - The core checks its own stopped state when it serves a table request and refuses
       otherwise. The access gets ERROR and the table is unchanged.
     - Bench run config (either outcome, checked against every later result). ``tests/config``,
       case stale_stopped_refused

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
     - Bench run core_reset. ``tests/ingress``, case reset_mid_traffic
   * - R10
     - The order check drops key 0 as the first key after reset, and a new batch that starts below
       the last key of the previous batch.
     - A valid bit for each context's previous key, cleared by reset and by the flush.
     - Bench runs batches and core_reset. ``tests/model/test_smt.py``, cases
       test_key_zero_first_after_reset and test_flush_then_smaller_key
   * - R11
     - A disable that lands between a key beat and its value beat leaves half an update queued.
     - ``CTRL.ENABLE`` acts only between packets.
     - Bench run config. ``tests/ingress``, case enable_between_updates
   * - R12
     - A flush marker in four queues and a key beat in the next cycle make five writes due in two
       cycles on a single-port buffer.
     - The markers are written over four cycles with ``s_axis_tready`` low.
     - Bench run batches. ``tests/ingress``, cases flush_markers and markers_yield_to_reads
   * - R13
     - Key 5 after key 4 pushes at depth 64 while the prefetch for the next fold reads depth 64 on
       the same port.
     - The sibling is no longer prefetched. Every digest is written into its stack row in the
       cycle in which it is produced, so the push before the leaf starts is only a valid bit,
       and the next read is issued after that start. No forwarding is needed.
     - Bench run batches (keys 4, 5 and 8 in context 0). ``tests/model/test_smt.py``, case
       test_keys_4_5_8_in_one_context
   * - R14
     - Depth 64 needs a 65th row in a 64-row macro.
     - Depth d is stored in row d mod 64.
     - Every bench run (D[64] in row 0), bench run batches (depth-64 entry of key 4 used by
       key 8). ``tests/model/test_smt.py``, case test_defaults_row_zero_holds_depth_64
   * - R15
     - The ports that cross the macros from west to east were planned on M5 and M7, which are
       vertical.
     - The ports cross on M6.
     - ``flow/2_5_pins.tcl`` and the pin check of ``scripts/check_floorplan.tcl`` (in CI)

Found in the build
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - B1
     - The first linear layer reduced all sixteen elements in one stage, with three candidates
       each. It synthesized to 54,876 cells against 14,000 planned, with about 1,230 ps of logic
       in its third stage.
     - The matrix works on half the state per cycle, with sums kept unreduced up to one
       reduction per element (BAGPIPE-SMU specification, section Linear layer and round
       sequencer). This costs about 2.6 cycles a compression.
     - Runs 01 and 02. ``tests/perm/run.sh`` (184 cases at LANES = 1, 2 and 3)
   * - B2
     - After the rework, one pass register of the round sequencer drove a decode, a buffer tree
       of about 70 loads and the state write selects of all 1,984 state flops, and missed setup
       by 346 ps after placement.
     - The selects are decoded a cycle early into registered selects, duplicated per unit,
       context and element and kept apart in synthesis.
     - Run 02 (before) and run 04 (after, no control decode on a failing path).
       ``tests/perm/run.sh`` (same cycle counts)
   * - B3
     - The lane's stages are unbalanced: their worst setup slack spread over 147.5 ps in the unit
       estimate and 280 ps after the first placement, against the specification's 100 ps.
     - The squarer, narrower stage registers and the canonical step inside the cube gave every
       stage margin. After placement, leakage recovery swaps cells on lane paths with slack one
       Vt slower, which brings the stages together.
     - ``scripts/lane_stage_timing.sh``, run 02 (280 ps), run 04 (99.4 ps, no margin left) and
       run 08 (80.2 ps after placement of the frozen RTL)

Found after release 1.1
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - H1
     - The core reset cleared the refusal that goes with the acknowledge. A core reset that fell
       after the ``hclk`` side had taken the acknowledge of a refused defaults access turned its
       ERROR into OKAY, and a refused row read returned 0.
     - The refusal has no reset, like the response that it belongs to, so it holds from the
       serve until the next serve.
     - ``tests/config``, cases refused_write_meets_core_reset and refused_read_meets_core_reset
       (165 reset phases each)
   * - H2
     - A request raised in the ``hclk`` cycle in which the CORE_RESET flag arrived could reach
       the core after its release. The core then performed a row write or a clear that the bus
       answered with ERROR.
     - The ``hclk`` side raises no request while it sees the flag. After its release the core
       looks for a cut request from its third cycle, and the minimum core reset length has a
       term that lets such a request arrive by then (BAGPIPE-SMU interface, section Minimum
       lengths).
     - ``tests/config``, cases table_write_across_core_reset, count_read_across_core_reset and
       clear_across_core_reset, at the functional clocks and with ``hclk`` at 20 ns, and the
       late_synchronizers cases, whose synchronizer model takes a change less than 50 ps before
       an edge one edge late (they fail without the core's wait at ``hclk`` 2.7 ns)

SRAM clock gates
----------------

Each SRAM wrapper gates its macro's clock with its chip enable, opened by ``test_mode``. The
reason is power: the macros' views, which are typical only, charge 1.345 pJ of clock-pin energy
on every edge, 24.7 mW of the 90.0 mW of release 1.1 on the sustained workload. The change was
reviewed against the RTL, the clock-tree stage and run 21's database after timing repair, by a
reviewer who had no part in it, with a failing case sought for each point below.
``tests/sram_clock/run.sh`` runs a monitor on every macro, in a bench of each wrapper and in a
bench of the core units around a stand-in for the permutation engine. It checks each cycle that
every access has a macro edge, that no edge comes without the chip enable or the test enable,
and that read data equal those of an ungated model, and it repeats each core case with the
ungated clock of release 1.1 (identical result beats and AHB reads). It also builds four faulty
gates (enable tied low, test enable tied low, no latch, enable a cycle late) and requires each to
fail its cases. In run 21's figures the parasitics are placement estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - G1
     - The wrapper's ICGx1 drives the macro's 25 fF clock pin alone, and no stage sizes it, since
       ICG cells are on the tools' don't-use list and the tree builder never sees the gate's
       output net. At SS it gives 325 ps of slew at its output (limit 320 ps) and 244 ps at the
       macro pin, 209 ps at TT against the sign-off's 60 ps, and a macro clock 141 ps later
       than from a BUFx12.
     - The clock-tree stage swaps each SRAM gate to ICGx8DC. The synthesized netlist and the
       placed database before the tree still hold ICGx1.
     - Run 21 after timing repair: 44.6 to 44.9 ps of slew at the gate output and 34.2 to 34.6 ps
       at the macro pin at SS, macro clock 36 ps after the gate's input
   * - G2
     - In shift mode ``test_mode`` is held at 1 by case analysis, and OpenSTA then passes no
       rising edge through any clock gate, so the flow times no path to or from a macro in
       shift (11,226 unconstrained endpoints in run 21). Every gated register of release 1.1
       was already untimed in the flow's shift analysis in the same way.
     - None in the flow: the sign-off times the gated registers and macros in shift, and func
       mode at FF checks the same cells and tree.
     - Sign-off slack check, shift mode
   * - G3
     - Enable timing against the gate's clock, which arrives ahead of the macro pin. The eight
       chip enables come from registers through at most four gates, never from a port. A pulse
       while the clock is high never reaches the macro, and one in the low phase counts only
       by its value at the edge.
     - None needed. Run 21: worst setup into the gates' enables +151.5 ps at SS (ST2), hold
       +86.1 ps at FF (EG), in both modes.
     - Wrapper cases functional, enable_glitch_high and enable_glitch_low
   * - G4
     - The first access after each reset. The gate's latch reopens in every low phase, so it
       never holds an enable across a reset. At power-up the enables are unknown for three edges
       and pass an unknown edge to the macros, as the ungated clock did, and a preloaded defaults
       table reads back intact.
     - None needed
     - Core cases power_up, core_reset (first ingress write 7 cycles after release),
       fabric_reset (a row write cut at 7 points, a row written and read in the first hclk
       cycle), both_resets
   * - G5
     - Scan. With ``test_mode`` at 1 every gate is open and each macro sees every edge with the
       same chip enable as before. Shift drives the macros' inputs from the chains, so a macro
       can be written in shift, as in release 1.1, and the defaults table must be loaded again
       after a scan test.
     - None needed
     - Wrapper case shift, core case capture (13,389 macro edges, one on every clock edge)
   * - G6
     - AHB loading of the defaults table across the crossing. The defaults chip enable reduces
       to the context read or the core-side table request, so every granted table write or read
       gets its edge.
     - None needed
     - Core case table (64 rows written and read back over AHB), fabric_reset, both_resets
   * - G7
     - The testbench holds ``test_mode`` at 0, so a gate whose test enable is tied low passes it.
     - ``tests/sram_clock/run.sh`` runs in ``make units`` and CI.
     - Core case capture and wrapper case shift fail on a test enable tied low

The zero-delay gate-level simulation, in which the macro clock is now two primitive levels
deeper than its data, was reasoned about and not simulated apart from the sign-off's own gate
simulation.
