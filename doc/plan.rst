BAGPIPE-SMU specification
=========================

BAGPIPE-SMU is a sparse Merkle state updater for the rollup prover ASIC, which carries eight
instances. It takes key-sorted leaf updates on a 256-bit AXI4-Stream from the memory side,
builds the 64-level tree of each batch with Poseidon2 compressions in four independent subtree
contexts, and sends every compression result to the trace writer on a second 256-bit stream.
The block is closed flat in ASAP7 at 1.1 GHz with eight SRAM macros. What you see at the ports
and registers is given in the BAGPIPE-SMU interface document.

Function
--------

Hash
~~~~

Every value is an element of the KoalaBear field, p = 2^31 - 2^24 + 1, kept canonical (below p)
in the low 31 bits of a 32-bit lane. The permutation is the width-16 Poseidon2 instance of the
Rust crate p3-koala-bear at version 0.8.0 exactly, with p3-poseidon2, p3-symmetric and p3-field
at 0.8.0. The S-box is x^3. The permutation applies the external layer, 4 full rounds, 20 partial
rounds and 4 full rounds:

* A full round adds sixteen round constants, cubes every element and applies the external layer.
* A partial round adds one constant to element 0, cubes element 0 and applies the internal layer.
* The external layer multiplies each block of four elements by M4 = [[2,3,1,1], [1,2,3,1],
  [1,1,2,3], [3,1,1,2]] and then adds to element i the sum of element i mod 4 over the four
  blocks.
* The internal layer replaces element i by the sum of all sixteen elements plus V[i] times
  element i, where V is the crate's internal diagonal.

The 148 round constants (64 initial, 20 internal, 64 final) and V are taken from the crate's
``src/poseidon2.rs`` as written there, in canonical form. They are kept once, in
``model/poseidon2.py``, which is the source of ``rtl/round_constants.sv``. The model reproduces the
crate's own width-16 known-answer test, and a small Rust program in ``model/crosscheck`` that
pins the crate compares the two.

A compression C(l, r) permutes the sixteen elements l followed by r and keeps the first eight.
The leaf hash of key k with value v is C(v, [k[15:0], k[31:16], k[47:32], k[63:48], 0, 0, 0, 1]).

Tree and stack walk
~~~~~~~~~~~~~~~~~~~

The tree is 64 levels deep: the leaf of key k is at depth 64 and the root at depth 0. A node at
depth d has the top d key bits as its path, and key bit 63 - d selects its left (0) or right (1)
child. An empty subtree at depth d has the default digest D[d], which the host loads into the
defaults table over AHB.

Key bits [63:62] select one of four contexts, and each context builds the depth-2 subtree of its
quarter of the key space with a stack of one digest per depth. For each accepted update with key
k after the previous key q of its context and batch:

1. s is the length of the prefix that k and q share (2 to 63).
2. The running digest is folded from depth 64 up to depth s + 1. At each depth d, a right child
   takes as its sibling the stacked left sibling at d when one is valid, else D[d], and the stack
   entry is consumed. A left child takes D[d].
3. The digest at depth s + 1 is stacked as the left sibling at that depth.
4. The leaf hash of k becomes the running digest.

The update therefore costs 64 - s compressions, 63 - s folds and one leaf hash. The first key of a
context in a batch costs only its leaf hash.

Flush and root merge
~~~~~~~~~~~~~~~~~~~~

A flush ends the batch. Every context with a key folds its running digest up to depth 2, which
is 62 compressions, and a context without a key stands as D[2]. The root merge then computes
C(N0, N1) and C(N2, N3) for the depth-1 nodes from the contexts' depth-2 nodes N0 to N3, and the
root from the two. Every stack is then empty, and every context's previous key is cleared.

Errors
~~~~~~

An update with a wrong frame, a non-canonical value element or a key that is not above the
previous key of its context is dropped and counted. The rules, their precedence and their effect
are given in the BAGPIPE-SMU interface document, section Errors and dropped updates.

Units and pipeline
------------------

======================  ======================  =======================================  ======  ========
Unit                    Module                  Role                                     Plan    Estimate
======================  ======================  =======================================  ======  ========
ingress dispatcher      ingress_dispatcher      framing, canonical and order checks,     2,500   3,714
                                                four queues in the ingress buffer
stack sequencer         stack_sequencer,        previous key, shared prefix, stack       5,000   8,400
                        context_sequencer       valid bits, sibling read, push, flush
                                                and merge for each context
round sequencer         round_sequencer         round counters, lane issue and           2,000   1,576
                                                linear-layer arbitration
S-box lanes             sbox_lane, field_mul    (x + c)^3 mod p in ten stages            8,000   11,323
                                                                                         a lane  a lane
linear layer            linear_layer            four state registers, external and       14,000  38,827
                                                internal matrices at half width
round constants         round_constants         148 constants as logic                   2,000   2,388
egress formatter        egress_formatter        egress buffer, output register and       2,500
                                                AXI4-Stream master
AHB-Lite configuration  ahb_config              registers, defaults window, handshake    3,000   1,959
                                                into the core
======================  ======================  =======================================  ======  ========

The estimates come from each unit's own synthesis (Yosys mapped onto ASAP7 LVT at SS, before
scan, placement and repair) of the RTL before the logic-depth changes of run 08. The egress
formatter was not synthesized alone. The plan came to about 47,000 synthesized cells with two
lanes. The flow's synthesis of the whole frozen block gives 79,652 cells (run 08), and the linear
layer holds almost half of them (section `Size`_).

S-box lane
~~~~~~~~~~

A lane accepts one operand every cycle and never stalls. An operand issued in cycle t gives its
result in cycle t + 10, counting the operand and result registers, which is the specification's
limit. The context and element tags travel with the data, and each stage register is clock
gated by the valid bit of the data that it captures.

The operand register holds (x + c) mod p. The first multiply is a squarer, which forms each
product x_i x_j (i < j) once at double weight and packs the rows of x_i and x_(i+16) into one,
so its 16 rows reach two carry-save rows in six levels. The second multiply takes the square,
which is below 2p but not canonical, as a 32-bit multiplicand in radix-4 rows against x. Each
pair of the square's bits picks 0, x, 2x or 3x, and 3x is registered beside the last operand
delay stage, so the 16 rows reach two carry-save rows in six levels. Neither multiply forms the
62-bit product. The compressor tree stops at two carry-save rows, and the
reduction folds both rows directly with 2^31 = 2^24 - 1 mod p.

=====  ============================================================================
Stage  Work
=====  ============================================================================
1      operand register: the sum with the round constant and the sum less p side by side, picked
       by the carry
2      square: partial products compressed to two rows
3      square: fold of the high parts, compressed to two rows
4      square: 35-bit add
5      square: fold of the top four bits, result below 2p
6      cube: partial products compressed to two rows
7      cube: fold of the high parts, compressed to two rows
8      cube: 35-bit add
9      cube: fold of the top four bits, kept as the low 24 bits, their test for zero, a borrow
       and both high sums
10     cube: pick the high sum and subtract p once, canonical result register
=====  ============================================================================

Every stage's worst setup path must lie within 100 ps of every other's. The stages are cut by
delay rather than by function. The lane's own estimate without placement
(``scripts/lane_stage_timing.sh``, the lane alone in LVT cells at SS) gives a spread of
282.1 ps. It follows how synthesis builds the lane as a whole more than the depth of each stage:
moving the zero test into stage 9 also moved stages 1 and 5, which it does not touch, by 125 and
146 ps. The limit is met only with the sizing of the repairs and the placement stage's power
recovery. The spreads as built are:

==================================================  ==========  ==========  ======
Layout                                              Lane 0      Lane 1      Run
==================================================  ==========  ==========  ======
after placement and repair, ideal clocks            96.4 ps     104.7 ps    20
final layout, extracted, propagated clocks          51.9 ps     84.6 ps     20
after placement and repair, ideal clocks            230.7 ps    74.6 ps     29
final layout, extracted, propagated clocks          212.8 ps    53.2 ps     29
after placement and repair, ideal clocks            75.6 ps     41.9 ps     31
final layout, extracted, propagated clocks          69.4 ps     48.0 ps     31
==================================================  ==========  ==========  ======

Runs 20 and 29 were laid out before lane 0 had its own copy for its next-result output
(section `Linear layer and round sequencer`_), run 31 with it.

The hand-off stage slack report gives both, and ``make signoff`` fails when a lane's spread on
the final layout is over the limit. Lane 1 is over it after placement, where its cells lie in
two parts at opposite corners of the die (section `Floorplan`_).

Linear layer and round sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane results are written straight into their context's state register, so a busy linear layer
never backs up a lane. The matrix runs at half width: eight reduction units take elements 0 to 7
in one cycle and 8 to 15 in the next, so a pass holds the first stage for two cycles and passes
enter at least two cycles apart. Partial rounds go ahead of full rounds. Every sum stays in
carry-save or unreduced binary form up to a single reduction per element.

=====  ============================================================================
Stage  Work
=====  ============================================================================
1      select the context's state or the bypassed lane results, form the column,
       block and total sums in carry-save form
2      per half: add the block and column terms (external) or the total, diagonal rows
       and constant (internal), down to two rows per unit
3      37-bit carry-propagate add
4      fold bits 36 to 31, canonical result (the external layer is written here)
5      internal layer only: add the held partial-round result r, or for element 0 form
       S + r and S - r side by side and pick
=====  ============================================================================

A full round enters the first stage in the cycle its last lane result arrives and writes its
first half three cycles later. A partial round enters the first stage four cycles before its
lane result, so that the fifth stage meets it, and element 0 (S - r) is forwarded to lane 0 in
the same cycle. The internal diagonal is applied with shifts and inversions and a constant per
element that cancels their offsets. A start writes its data straight into its context's state
and then asks for its initial layer like any other pass.

The partial-round result is held from the lane's next-result output, the value that the lane's
result register takes at the next edge, so it is in place a cycle early and no select leads the
fifth-stage adders. Lane 0 forms that output from a copy of its stage-9 register and its own
reduction (``FORWARD_COPY``), so that the long path to the partial-round register shares no
logic with the path into the lane's result register, and the repairs size each for its own
slack.

The selects of the datapath are decoded one cycle early into registers, duplicated per unit,
per context and per element (the first-stage select is one-hot with 64 registers), so that no
decode sits in front of the arithmetic. The duplicates are kept apart in synthesis. Each state
element has its own clock gate.

Lane l carries only the elements e with e mod LANES = l, so a partial-round element always uses
lane 0. Each cycle, every lane takes one element by this rule:

1. Partial-round elements issue first, whichever context they belong to.
2. Full-round elements of contexts 0 and 1 issue before those of contexts 2 and 3.
3. Within a pair, the context whose current round began earlier goes first (one age bit a pair).

The contexts that each lane may take are registered a cycle ahead, so the grant is a one-hot
pick over four bits. The lowest pending element of every context is found beside it, and the
operand select reaches the linear layer one-hot, per context and element. The matrix's pick of
the next pass is one-hot in the same way.

A context starts a permutation only when its state register is idle and it holds an egress entry.

Stack sequencer
~~~~~~~~~~~~~~~

Every returning digest is written into its own context's stack macro in the cycle in which it
finishes. A left child goes into row d mod 64 of its depth d, where no stacked sibling can be
valid while the node is on the path, and a right child goes into row 2, which is never a stack
row because depths 1 and 2 are never stacked. A push is then only the setting of a valid bit.
Row 1 holds the value of the pending update until its leaf hash starts. Depth d is stored in row
d mod 64, so D[64] and the depth-64 stack entry sit in row 0.

The operands of the next compression are read just in time. A decision register picks the next
start, the stack or defaults macro is read, and one shared pair of 256-bit start registers drives
the permutation engine. From one permutation's end to the context's next start takes four cycles,
and five when the sibling is stacked, since the running node and the sibling are then read one
after the other from the same macro. Nothing is prefetched. The just-in-time read costs about
1% of a compression and needs no operand registers for each context. A push writes no data, and
the leaf's start comes before the next read is issued, so the case of key 5 after key 4, where a
push and the next fold's read meet at depth 64, needs no forwarding path.

The defaults table has one port. A decision that needs D[d] reads it, the AHB handshake gets the
port in every other cycle, and a refused table request holds back the decisions for one cycle,
so it waits at most two cycles. When no context is working, the table request is granted at once.

The dispatcher and the stack sequencer each keep their own previous key and valid bit for every
context. The dispatcher's copy serves the order check: it is updated when an update is accepted
and cleared when a flush is accepted. The sequencer's copy serves the shared-prefix count and is
cleared when the sequencer takes the context's flush marker. A shared copy would be cleared by the
flush while up to 32 updates of the old batch are still queued, and those would fold against the
wrong key.

Ingress and egress
~~~~~~~~~~~~~~~~~~

The ingress buffer is the two 256x128 macros side by side, one 256-bit word a beat, split into
four queues of 64 words. A flush is written as a marker word into each queue over four cycles
with ``s_axis_tready`` low, and the root merge starts once all four contexts have taken their
marker. The buffer has one port, so an update is read as two words, two and three cycles after
its request. A beat is written one cycle after it is taken, so ``s_axis_tready`` is low in the
two cycles after the request and no beat write falls on a read. The schedule model's long case
includes these two read cycles an update.

The egress buffer holds the results in the order in which they finish. A context reserves an
entry when it starts a compression, and a start decided while the count is sampled is counted a
cycle later, so 63 of the 64 entries are usable. A context that waits only for an entry asks for
its start in every cycle, and the start is decided in the first cycle in which an entry is free.
A block in which every compression waits for an entry is therefore at rest, and the results that
follow leave in the same cycles, counted from the rise of ``m_axis_tready``, however long it was
held low. A result is written into the macro in the cycle in which it finishes. The output
register is loaded only when it is empty, so a beat can leave every third cycle. The context and
depth tags ride in the eight spare bits (bit 31 of each element) of the egress word, so no tag
file is needed. Depths 2 to 64 are coded as the context and depth - 2, and the depth-1 nodes and
the root as all ones in the low six bits, with the context field telling them apart. The output
forces bit 31 of every element to zero.

After a flush, contexts 1 and 3 take the next batch once the depth-1 compression that reads their
nodes has started, and contexts 0 and 2 once the root compression has started.

Configuration
~~~~~~~~~~~~~

The AHB-Lite subordinate runs on ``hclk``. CTRL is synchronized into the core as levels. A
default row is staged from eight word writes and crosses to the core by a request-acknowledge
handshake, with the row held stable until the acknowledge. Error pulses are one core cycle long,
so the counters and sticky bits are kept in the core, read and cleared through the same
handshake, and only their sticky levels cross into ``hclk``. No event pulse crosses.

The core forms the stopped flag itself, from its synchronized ENABLE being low and every context,
queue and egress entry being idle, and checks it when it serves a table request. The ``hclk``
side sees the flag only after a synchronizer, so a defaults write that follows ``CTRL.ENABLE`` = 1
in the next transfer can reach the table port after the core has started. The core then refuses
it, and the access gets ERROR. While the core serves an accepted table request it holds its own
enable low, so it stays stopped until the row has been written or read.

Schedule and throughput
-----------------------

With two lanes, one context's compression takes the cycles below. The plan assumed a two-cycle
external matrix. The built matrix needs three stages before the first half of a full round is
written, because the external layer with its reduction does not fit two stages of about 550 ps,
and the half-width rework (run 01) moved the write one cycle later again.

==================================  =====  ===========  ============
Step                                Count  Plan         Built
==================================  =====  ===========  ============
full round (8 issue, 10 lane,       8      19 each      21 each
matrix)
partial round (1 issue, 10 lane,    20     11 each      11 each
internal matrix)
start, initial layer and output     1      5            5
total                                      377          393
==================================  =====  ===========  ============

The built figures are measured in simulation of the engine with a single start (start to
``perm_done_valid``). A context alone uses the lanes for 8 x 16 + 20 = 148 of the 2 x 393 = 786
issue slots of its compression. The stack sequencer needs four cycles from the end of a
permutation to the context's next start, and five when the sibling is stacked, so with four
contexts out of phase a compression completes about every 398 / 4, or about 100 cycles, against
the specification's limit of 112. One lane is bound by its 148 issue slots a compression per
context, at least 148 cycles a compression for four contexts, which misses the limit.

Contexts that start together (after reset or after a flush) stay in lockstep, because their
partial rounds never collide. Four contexts in a full round then need 64 lane slots, which take
32 cycles, and the first estimate of that case was 113.75 cycles a compression. Contexts 0 and 1
therefore have priority over contexts 2 and 3 for full-round issue. A pair alone needs 32 of the
42 slots of a 21-cycle full round, so it runs at full speed, and the two pairs settle half a
compression apart, where their full-round phases never meet.

Pair priority alone starves the low pair in its partial rounds, which then wait for lane slots
behind the high pair's full rounds. Partial-round elements therefore issue first, and the pair
priority applies only between full-round elements. The high pair's full rounds use 16 of lane
0's 21 slots in each full round, and the low pair's partial rounds need two lane-0 slots every
11 cycles, about 3.8 of the 5 left, so the high pair still runs at full speed. A fixed order
inside each pair starves context 3, and the age bit of rule 3 prevents that.

The schedule model (``model/schedule.py``) runs the lanes and the linear layer cycle by cycle
with the planned timing: 19-cycle full rounds, any element on any lane, and a fixed order 0, 1,
2, 3 between full-round elements. It gives 377 cycles for one context alone with two lanes, 441
with one and 361 with three. It has not been rerun with the built timing and issue rule, so its
figures below compare the issue rules and are not the design's throughput. Four cases are
measured, in cycles a compression:

* synchronized: the four contexts start in the same cycle with unlimited work,
* after reset: the contexts start as their first interleaved updates arrive,
* after flush: steady work of 62 folds per context, the merge, and a restart after the root,
* long: 40 updates per context with the same 62-bit offsets in every quarter, round robin
  over the contexts, 32-update queues with a registered ``s_axis_tready``, two read cycles an
  update, the real egress buffer and a flush at the end (9,279 compressions from the first beat
  to the root beat).

=====  ==================  ============  ===========  ===========  =========
Lanes  Issue rule          Synchronized  After reset  After flush  Long
=====  ==================  ============  ===========  ===========  =========
1      partial first       157.54        157.57       160.76       189.06
2      partial first       99.13         99.16        101.49       96.70
2      pair priority only  110.05        110.08       112.62       127.50
2      rotating            119.12        119.14       113.83       117.67
3      partial first       92.59         92.62        94.45        91.56
=====  ==================  ============  ===========  ===========  =========

With the planned timing, two lanes with partial-round elements first meet the limit in every
case. Pair priority alone and a plain rotating issue, which leaves the contexts in lockstep, both
miss it. The egress buffer never held more than five results in these runs.

The built design is measured twice, and the testbench's figure is the one held against the
limit:

==========================================  ======  ======================================
Source                                      Lanes   Cycles a compression
==========================================  ======  ======================================
``tests/perm/run.sh``, ten compressions     1, 2,   180.60, 107.78, 102.45
per context with equal work                 3
testbench workload, sign-off bench check    2       106.84 (run 20, release 1.1)
(``bench_cycles_per_compression``)
schedule model with the built timing        2       to be measured
==========================================  ======  ======================================

The limit of 112 cycles a compression is held on the testbench's run ``workload``, which is
what the sustained workload means in every document of the block. It runs two batches (three
and then two updates per context, the same random 62-bit offsets in every quarter, a flush each)
with the egress always ready, and counts from the point at which every context has sent two
results to the last fold of the first context to finish, so ramp-up, tail and merge are left
out. Both measured figures lie about
7 cycles above the estimate of about 100, because the contexts contend for the lanes and the
matrix stages, which stretches a permutation from 393 cycles to between about 400 and 410. They
meet the limit with about 4% margin.

Memories
--------

================  ================  =====  ======================  ==============================
Role              Macro             Count  Size (um)               Organization
================  ================  =====  ======================  ==============================
context stack     fakeram7_64x256   4      33.25 x 46.8            one digest per depth, a
                                                                   context each
defaults          fakeram7_64x256   1      33.25 x 46.8            D[d] in row d mod 64
ingress buffer    fakeram_256x128   2      16.72 x 84              side by side as 256 x 256,
                                                                   four queues of 64 words
egress buffer     fakeram7_64x256   1      33.25 x 46.8            up to 63 waiting results,
                                                                   in finishing order
================  ================  =====  ======================  ==============================

Every macro is single-port with its pins on the west edge on M4 and blockages on M1 to M4. Their
Liberty views are typical only, so every path through a macro carries a 10% derate and every
figure that rests on them is an estimate. The kit ships no usable simulation model of
fakeram7_64x256, so the project writes its own behind the ``sram_64x256`` wrapper.

A fakeram7_64x256 has 265 inputs (clock, chip enable, write enable, 6 address and 256 data bits)
and a fakeram_256x128 has 139, so the eight macros have 6 x 265 + 2 x 139 = 1,868 inputs. Each
has a 50 ps hold requirement in the only view, so each needs two to five hold buffers, and these
are counted in the placed cell estimate.

Each wrapper (``sram_64x256``, ``sram_256x128``) puts a clock gate (``clock_gate``, an ICG) ahead
of its macro's clock pin. The gate is enabled by the wrapper's chip enable and opened by
``test_mode``, so in functional mode a macro is clocked only in the cycles in which it is read or
written. A macro ignores an edge while its chip enable is low, and its read data holds until its
next read, so the gate changes no result. The gates are a change after RTL freeze, made on main
after release 1.1 (commit 2ab69c3), and their reason is the power figure below. Release 1.1
clocks every macro in every cycle.

The Liberty views of both macros charge 1.345 pJ of internal power at the clock pin on every
rising and every falling edge, whether the macro is accessed or not. At 1.1 GHz that is
2 x 1.345 pJ x 1.1 GHz = 2.96 mW for each macro, or 23.7 mW for the eight. The sign-off power
check of release 1.1 gives 90.0 mW at TT on the sustained workload (run 20). Of that, 24.7 mW is
the eight macros' own power in their views, nearly all of it the clock-pin charge above, and
24.0 mW is the 3 mW a macro that the check adds on top of the views, the figure that the IR
analysis assumes (section `Power`_). These figures rest on the typical-only views and are
estimates. The saving depends on how often each macro is accessed on the workload, and no power
figure has been measured for the design with the gates.

Clocks and resets
-----------------

=========  ==========  ========  ===========================================================
Clock      Port        Period    Source
=========  ==========  ========  ===========================================================
core_clk   core_clk    909 ps    DDR5-4400 controller's DFI clock at 1:2, so both streams
                                 arrive without a crossing
hclk       hclk        2.5 ns    fabric clock, asynchronous to core_clk
=========  ==========  ========  ===========================================================

The only crossings are inside ``ahb_config``: the request-acknowledge handshake, the CTRL levels,
the sticky and stopped levels, and the reset flags of each domain. Each crossing uses
``sync_2ff``.

Both edges of ``core_rst_n`` pass through ``reset_sync``. Its assertion and its release are
taken by the synchronizer's clocked flops, and only the registered output ``core_reset_n`` is
used in the core, including the gate on ``s_axis_tready``. An asynchronous assertion used
directly could reach synchronous-reset flops on either side of a clock edge, and a defaults row's
data could then be written into another row. The synchronizer's cycles count in the minimum
reset length. In test mode the synchronizer is bypassed from the port.

``hresetn`` is the synchronous reset of every ``hclk`` flop and is timed as an AHB input. A
synchronizer on it would drop an AHB transfer in the first cycle after the release.
``hreadyout`` comes from a flop that the reset sets, because a combinational path from
``hresetn`` would leave no time (1.25 ns in and 1.25 ns out is the whole period). No ASAP7 scan
flop has an asynchronous reset, so every other flop has a synchronous reset or none. Registers
that carry data have none.

A reset of one domain leaves the other running, and each side learns of the other's reset
through a synchronized flag. A handshake cut by either reset returns both sides to idle. What each
reset clears, its minimum length and the first access after it are given in the BAGPIPE-SMU
interface document, section Resets.

Clock tree
~~~~~~~~~~

Each clock has its own tree from its port. The tree is built by ``flow/4_1_cts.tcl`` on the
placed design, with the clock wires estimated on M5, in these steps:

1. Every clock gate is cloned by sink cluster. Its sinks are split in halves along the wider
   span until each group has at most 32 sinks within 30 um of half-perimeter, and each copy is
   placed at the centre of its group. Without the copies, a gate whose registers spread across
   the die gets a subtree of its own that arrives late. In run 11 this turned 102 gates into 839
   and cut the widest gated group from 282.0 to 30.0 um. Runs 12 to 14 have 720 gates after
   cloning.
2. The registers that drive the gates' enables now reach every copy of their gate. Those of the
   cloned units (the lanes, the linear layer, the round sequencer and the stall path) that drive
   more than 32 sinks are cloned again by sink location, and the enable nets are buffered, with
   ``scan_en`` and ``test_mode`` freed from case analysis for that repair.
3. The clock pins of the SRAM clock gates are taken off the clock net, so that the tree builder
   makes no tree for the macros beside the registers'. The stage stops if a macro's clock pin is
   not driven by a gate of its own alone. In release 1.1, which has no SRAM clock gates, the
   macros' own clock pins are set aside in this step.
4. The tree is built with BUFx12 buffers, sink clustering and no dummy loads. The builder puts
   the clock gates on one subtree and the ungated registers on another, and the two share only
   the port (run 14: 720 gates and 2,146 ungated registers).
5. Each SRAM clock gate (in release 1.1, each macro clock pin) gets a BUFx12 of its own, placed
   at the pin and driven from the net that feeds the nearest leaf buffer of the ungated
   register tree, one level above the leaves. On a leaf net the pin's load made it the latest
   sink of the tree, and on the feeding net without a buffer it slowed every leaf below.
6. The constraints are read again, so that the port budgets count from the registers' mean
   arrival.
7. The clock gates whose registers clock early get a delay buffer (BUFx4) at their clock input,
   one round at a time for at most four rounds. A gate is early when the mean arrival of its
   sinks at SS is more than 12 ps before the median arrival of the ungated ``core_clk``
   registers. In run 11 the median was 404.7 ps, and 85 and then 14 gates were delayed.
8. The tree buffers are legalized.

The repair stage after the tree (``flow/4_2_repair.tcl``) reorders each scan chain so that flops
on one clock leaf follow each other, gives each tie load a tie cell of its own, repairs setup
with a 10 ps margin, and repairs hold with a 15 ps margin at SS and FF, with ``scan_en`` free so
that the shift paths are repaired too. Between the two repairs (``DELAY_BUFFER_PICK=1``, the
default since run 26) the tree builder's delay buffers on the clock paths of the start flops of
paths still under 0 are judged one at a time with their delay set to 0, and each comes out where
setup gains and the worst hold slack stays at the hold margin or no worse
(``flow/clock_patch.tcl``, shared with the ECO stage's clock patch). In run 24 three such buffers
(76 ps at SS) clocked the gate clone that launched every failing path on the final layout.

With the SRAM clock gates, each macro's clock arrives one gate later than in release 1.1. That
takes time from the read paths out of the macros and makes the 50 ps hold at the macro inputs
harder to meet. Each chip enable must now also meet the setup of its gate's latch. Main's layout
with the gates and lane 0's copy (run 31) meets setup at every corner in both modes, by +0.7 ps
at SS, and hold in func mode, by +4.1 ps at FF, and misses hold in shift mode by 27.9 ps at TT
on the paths from ``scan_en`` to 40 scan-enable pins of the ingress dispatcher, which the port
hold stage is to buffer.

Clock arrival on the final layout of release 1.1, late at SS and early at FF, in ps (run 20):

==========  ==================  =====  =======  =======  =======
Clock       Pins                Count  SS mean  SS skew  FF skew
==========  ==================  =====  =======  =======  =======
core_clk    ungated registers   2,146  402.4    39.8     21.8
core_clk    gated registers     7,645  400.8    85.5     51.7
core_clk    SRAM clock pins     8      416.5    16.8     9.8
core_clk    all                 9,799  401.2    85.5     51.7
hclk        registers           331    143.4    17.4     8.7
==========  ==================  =====  =======  =======  =======

The skew of ``core_clk`` misses the project's aim of 50 ps, and the gated registers carry the
excess. It is not a limit of the specification's, and setup and hold are signed off with it. The
port registers lie within 22.2 ps of the mean arrival against the 45.5 ps that the port budgets
allow, and the clock slew at TT is 23.8 ps against 60 ps (sign-off clocks check, run 20).

Modes
-----

=======  ===================================  ==============================================
Mode     Clocks                               Setting
=======  ===================================  ==============================================
func     core_clk 909 ps, hclk 2.5 ns         scan_en = 0, test_mode = 0
shift    both at 10 ns                        scan_en = 1, test_mode = 1
=======  ===================================  ==============================================

Full scan covers every flop except the two of the core reset synchronizer (``u_core_reset``), in
16 chains: 15 on ``core_clk`` and one on ``hclk``, so no chain mixes clocks. Release 1.1 has
chains of 331 to 654 flops (run 20). Clock gates are ICG cells behind ``clock_gate``, on each lane
stage, on each state element and pipeline stage of the linear layer, on the wide registers of the
stack sequencer and the egress formatter, and, after release 1.1, ahead of the clock pin of each
of the eight SRAM macros (section `Memories`_). Every gate has its test enable on ``test_mode``,
so in test mode every flop and every macro is clocked in every cycle. ASAP7 scan flops have only
an inverted output, so the chains invert, and the scan shift simulation allows for it.

Timing budgets
--------------

A register-to-register stage at SS (0.63 V, 100 C) has about 730 ps for logic. The SS Liberty
gives a scan flop (SDFHx1_ASAP7_75t_L) a clock-to-Q of 77 ps into 4 fF with a 40 ps clock slew,
and a setup of 38 ps for a 66 ps data slew, so
909 - 27 (uncertainty) - 77 - 38 = 767 ps remain, and the 5% late derate leaves 767 / 1.05,
about 730 ps.

A macro read goes straight to its consumer's register, with no register beside the macro pins.
The read takes 218 ps in the Liberty and 240 ps with its 10% derate. With about 100 ps of wire
across half the long axis, 29 ps of setup (the macro output is fast) and 27 ps of uncertainty,
it needs about 396 ps of the
909 ps. The ingress and stack reads cross the long axis, so the wire figure is checked after
placement. With the SRAM clock gates, the delay of each macro's gate also comes off this budget
(section `Clock tree`_).

=============  =======================  ===================================================
Interface      Budget outside (func)    Left inside the block
=============  =======================  ===================================================
ingress        364 ps in and out        545 ps, less setup and uncertainty
egress         409 ps in and out,       500 ps, less setup and uncertainty
               10 fF load
AHB            1.25 ns in and out       1.25 ns of the 2.5 ns ``hclk`` period
cfg_irq        30% of ``hclk``          1.75 ns
scan           30% of 10 ns             7 ns
=============  =======================  ===================================================

Every input is driven by BUFx2_ASAP7_75t_L and every output carries 4 fF unless the table says
more. Budgets count from the mean clock arrival at the registers.

Size
----

The plan counted about 47,000 synthesized cells and, with hold buffers and scan, about 58,000
placed cells. The design as built is much larger, mainly in the linear layer (section
`Units and pipeline`_). Two lanes are kept, because one lane gives 180 cycles per compression in
the unit test of the engine and misses the goal of 112.

===============================================  ================  ==========================
Figure                                           Value             Source
===============================================  ================  ==========================
synthesized cells, macros aside                  79,652            run 08
placed cells, taps aside                         82,398            run 08
utilization after placement, taps counted        56.3%             run 08
setup WNS at SS after placement repair           25.0 ps           run 08
cells after the clock tree and hold repair       98,088            run 10
hold buffers among them                          13,084            run 10
cells on the routed layout                       100,085           run 10
hold buffers among them                          14,700            run 10
synthesized cells, macros aside                  79,689            run 20, release 1.1
cells on the final layout                        93,803            run 20, release 1.1
cell area on the final layout                    12,635 um2        run 20, release 1.1
utilization on the final layout                  60.2%             run 20, release 1.1
===============================================  ================  ==========================

The placements, the clock trees and the routing passes are recorded in ``runs/``, and the
figures above are those of the frozen RTL. Synthesis keeps the flip-flops under their RTL names
from run 11 on, which gives a few more cells than run 08. The SRAM clock gates add eight cells.

Floorplan
---------

The outline is a rectangle, 1.6:1, long from west to east, at 53% starting utilization counting
cells and macros. The flow sizes the core from the synthesized area on the row and site grid.
The macros cover 6 x 33.25 x 46.8 + 2 x 16.72 x 84 = 12,146 um2, and the cells of the frozen
RTL's synthesis cover 9,832 um2, so the core is (12,146 + 9,832) / 0.53 = 41,468 um2, which gives
257.5 x 160.9 um at 1.6:1 on the row and site grid. The die adds a margin of 1.08 um on every
side for the pins. At RTL freeze the outline is fixed at a core of
257.472 x 160.920 um (41,432 um2) and a die of 259.632 x 163.080 um (42,341 um2). The floorplan
stage takes these figures as given, and the sign-off configuration holds them as goals. Synthesis
with the flip-flops under their RTL names covers 9,852 um2 of cells, which would have
given the core one more row, so the starting utilization is now 53.1%.

The sketch shows the macros and, between them, where the units lie on the final layout of run
20.

::

   north: core_clk, core_rst_n between ST1 and DF, hclk, AHB, cfg_irq east of DF     y=162
   +-------------------------------------------------------------------------------+
   |   lane 1     | ST0 >| ch | ST1 >| ch | DF  >|  lane 1, AHB configuration      |
   |              |      |    |      |    |      |                                 |
   |    |    |    |   stack and context      round             lane 0              |
   |IN0>|disp|<IN1|   sequencers             sequencer                         |   |
   |    |    |    |                                                  formatter |<EG|
   |    |    |    |              linear layer                                  |   |
   | dispatcher,  | ST2 >| ch | ST3 >|                                             |
   | linear layer |      |    |      |        linear layer                         |
   +-------------------------------------------------------------------------------+
   south: scan                                                                   y=0

The macros are placed by ``flow/2_2_macros.tcl``. Positions are the lower-left corners in core
coordinates.

=====  ======  ========  ========  ===============================================
Macro  Orient  x (um)    y (um)    Placement
=====  ======  ========  ========  ===============================================
IN0    MY      0         38.88     flush west, centred, pins facing the dispatcher
IN1    R0      31.86     38.88     after a 15.1 um dispatcher channel
ST0    MY      52.00     113.40    north row, at the north edge
ST1    MY      100.39    113.40    15.1 um channel after ST0, pins facing east
DF     MY      148.77    113.40    15.1 um channel after ST1, pins facing east
ST2    MY      52.00     1.08      south row, at the south edge
ST3    MY      100.39    1.08      15.1 um channel after ST2, pins facing east
EG     R0      224.21    55.08     flush east, centred, pins facing the formatter
=====  ======  ========  ========  ===============================================

The margins follow from the macro sizes. In each row a stack macro ends at 52 + 33.25 = 85.25 um,
and the next starts one channel later on the site grid at 100.39 um. Every channel that holds
cells is at least 15 um wide (15.12 um, a site multiple) so that its rows get tap cells, and the
gaps narrower than that (IN1 to ST0 and ST2, 3.4 um, and the slivers at the core edge) carry soft
blockages. Macros are placed only in R0 or MY, so that their M4 pins stay horizontal, with 2 um
halos.

The 64 x 256 macro has a signal pin on every M4 track of its pin edge, so the router reaches its
pins only when they lie on the M4 track grid. Each macro is therefore moved by whole rows (up in
the south row, down elsewhere) from its first position until its pins are on the tracks, which
gives the y positions in the table.

The stream ports cross IN0 and EG on M6, the first horizontal layer above the macros' M1 to M4
blockages (M5 and M7 are vertical). Ingress (260 pins) is on the west edge over the span of IN0,
egress (268 pins) on the east edge over the span of EG, ``core_clk`` and ``core_rst_n`` on the
north edge between ST1 and DF, ``hclk``, ``hresetn``, AHB and ``cfg_irq`` (89 pins) on the north
edge east of DF, and scan (34 pins) on the south edge. ``flow/2_5_pins.tcl`` places them on
tracks clear of the power straps. The integration notes give their spans.

Placement as built
~~~~~~~~~~~~~~~~~~

No stage of the flow of release 1.1 sets a region, fence or guide for any unit. The macros are
fixed by ``flow/2_2_macros.tcl``, which adds only the soft blockages in the narrow gaps, and
global placement (``flow/3_1_global.tcl``) is timing-driven at a target density of 0.50, so the
units lie where the placer puts them. The first floorplan put lane 1 and the round constants
south-east of ST3, to start the centre band near 50% utilization, but no script ever placed them
there, and the linear layer took that region instead. On run 20's final layout the units lie as
follows:

* The linear layer, the largest unit, fills the south-east quarter, the lower half of the centre
  band and the channels of the south row, and reaches into the south-west corner below the
  ingress macros.
* Lane 0 lies in one piece east of centre, between DF and the linear layer, and reaches east to
  the north end of EG.
* Lane 1 is in two parts about 200 um apart. One part is in the north-west corner above the
  ingress macros IN0 and IN1 and west of ST0, and the other in the north-east corner east of DF,
  beside the configuration block. A few of its cells sit in the channels of the north row.
* The stack and context sequencers are in the west of the centre band below ST0 and ST1, with
  the round sequencer east of them.
* The dispatcher is in the channel between IN0 and IN1 and in the south-west corner, the
  formatter against the west side of EG, and the configuration block in the north-east corner
  under the fabric pins.
* The round constants are logic without registers of their own. The unit picture counts their
  cells with the registers that they feed, so their place is not shown apart.

Run 11 is the first run whose record shows lane 1 in two parts, and it is so in every unit
picture since (runs 12, 14 and 20). On run 20's final layout
lane 1's stage spread is 84.6 ps against lane 0's 51.9 ps (run 20), and after placement it is
over the limit (section `S-box lane`_). Three of run 20's five worst setup paths at SS run
from the linear layer's operand registers into lane 1's operand registers, with 2.5 to 3.3 ps of
slack. The cells fill 60.2% of the core on the final layout (run 20).

The macro table above holds as placed, and so do the channels, the halos and the pin sides.
Ingress and stack reads travel along the long axis and their timing is budgeted above.

Power
-----

VDD and VSS use the kit's M1 and M2 rails, straps on M5 and M6 at a 5.4 um pitch (over the
macros too, to reach their M4 pins), M7 straps 0.544 um wide at a 21.6 um pitch over the cells
and a 5.4 um pitch over the macros, M8 straps 1.6 um wide with one of each rail every 10.4 um,
and M9 straps 1.0 um wide with one of each rail every 5.4 um, which are the block's supply pins
(``flow/2_4_pdn.tcl``). In ASAP7, M6 and M8 both run east to west, so the M8 straps cannot reach
the M6 straps without the M7 straps between them, which take about 5% of the M7 tracks over the
cells. Signals stay on M1 to M7. Static IR drop is held to 3% of the supply on each rail, about
21 mV at 0.7 V, assuming 3 mW for each macro (24 mW for the eight). The logic power for the IR
analysis comes from the activity of the sustained workload. The sign-off ir check of release 1.1
gives 2.00% on VDD and 1.56% on VSS (run 20).

Routing and ECO
---------------

Global routing (``flow/5_1_global_route.tcl``) routes signals on M2 to M7, M7 being the top
signal layer, and clocks on M4 to M7, close to the M5 wire that the tree was estimated on. It
takes the tree's non-default rules off the clock nets, routes the 10% most critical nets first
and weighs wire resistance. It then repairs on the routed wires, with an incremental reroute
after each repair:

1. slew and capacitance with a 20% margin, with ``scan_en`` and ``test_mode`` freed from case
   analysis, since the repair passes over nets under it,
2. setup with a 5 ps margin, at most 500 iterations,
3. slew and capacitance again, over the cells that the setup repair added or moved,
4. slew and capacitance once more, in up to three rounds, while any pin on the rerouted wires
   is over the limit.

Hold is not repaired at this stage, because hold buffers placed here cost setup (run 10). It is
repaired after the tree and again in the ECO stage. Detailed routing (``flow/5_2_route.tcl``)
routes on the same layers from the global routes to convergence and checks antennas.

By default the ECO stage (``flow/6_1_eco.tcl``) changes only the threshold voltage of cells on
the routed layout, which keeps every cell's outline, pins and wires. A child session extracts
the routed layout and lets the resizer pick Vt swaps for setup, and the stage makes them by
swapping masters, because the resizer's own swaps dropped the wires of the swapped cells' nets.
Extraction also drops the router's patches, so the stage never saves an extracted database.
The stage then makes its own swaps:

* scan flops one Vt faster at both ends of paths that miss setup (the flow's don't-use list
  keeps every resizer pass off the scan flops),
* cells one Vt slower along paths under the 5 ps hold margin,
* clock buffers on the clock branches of a failing path's flops one Vt faster or slower, to
  move its launch or capture edge,
* the drivers of pins over the slew limit one Vt faster.

A swap stays only if it improves what it is for and leaves the other check at or above its
margin (10 ps for setup, 5 ps for hold), or no worse than before. The setup and the hold rounds
repeat as passes, at most three of each, while a pass makes a swap and the worst slack of that
kind is under its margin. Three further branches exist and are off by default: a clock patch
that takes the tree builder's delay buffers off the clock paths of failing paths' start flops,
each judged at zero delay before it comes out, and puts a buffer in front of hold misses from
input ports as the port hold stage below does (``CLOCK_PATCH=1``), whose route kept one short
in trial run 25; a buffer halfway
along each net whose far pins are over the slew limit (``ECO_PATCH=1``); and a full repair with
a new detailed route of the whole die (``ECO_REROUTE=1``), which ended setup at -32.6 ps in
run 17.

The port hold stage (``flow/6_2_hold.tcl``, ``PORT_HOLD=1`` by default) reads the ECO stage's
database in a new session, with its own extraction made in a child session. The ECO stage's
timing, read in one session through hundreds of trial swaps that are undone when they fail their
test, drifts from a fresh reading of the same database: on run 26's route it closed at setup at
SS -771.3 ps and hold at FF +3.7 ps, where a new session on the saved database and the same
parasitics read +0.42 and -5.83 ps, as the final stage did. The stage lists the hold endpoints
under the 5 ps margin at each corner. It judges hold with ``scan_en`` free, as the repair and
ECO stages repair it, so that shift mode's paths from ``scan_en`` to the SE pins count as paths
from an input port; with ``scan_en`` held at 0, as in func mode, they are not timed. A path from
an input port has only the port's buffer to slow down, so each endpoint of such a path that
misses hold gets RVT buffers at its pin, up to five, until its slack without the new wires
reaches the margin; only the new buffers are placed,
with every other cell held, and only the changed nets are routed again
(``flow/patch.tcl``). Port endpoints that meet hold under the margin are listed and left, since
each patched port net is a long wire routed again: on run 26's ECO database the patch of
``scan_in[6]`` (+3.7 ps at FF) kept ten violations, shorts on M4 along the die's bottom edge,
through three routes of 60 iterations. The stage then reads the patched route as extracted and lists the
endpoints again. The final stage (``flow/6_final.tcl``) places fillers of each Vt, writes the database,
DEF and netlists, and extracts once, since the kit has one set of extraction rules.

Setup WNS at SS and hold WNS at FF through the stages of release 1.1, in ps (run 20):

==================================  ============  ==========
Stage                               Setup (SS)    Hold (FF)
==================================  ============  ==========
tree and its repair                 -14.8         +14.9
global route, before its repairs    -33.8         +7.2
global route, after its repairs     -39.5         -18.4
detailed route, extracted           -56.3         -11.7
ECO, 401 resizer Vt swaps           -23.0         -11.7
ECO, 23 scan flops to SLVT          +2.1          -11.7
ECO, first hold pass                +2.1          -4.4
ECO, second and third hold passes   +2.1          +3.9
==================================  ============  ==========

In run 20 the global route had no overflow, and its last slew round inserted 2 buffers and left
no pin over the limit. Detailed routing converged to no violation in nine iterations (36,307
after the first) in 77 minutes on eight threads, with 965,857 um of wire. The ECO stage swapped
23 scan flops for setup, 72 cells for hold, 9 clock buffers and 2 slew drivers. The margins are
thin, and a change anywhere before the ECO stage gives a new route, on which the same passes can
end on either side of zero.

Sign-off
--------

The design has one level, ``smu``, with top module ``smu_top``. Its configuration is
``signoff/smu.toml``, which includes the locked limits in ``signoff/smu.limits.toml``. Corners are
the kit's SS (0.63 V, 100 C), TT and FF, with 5% OCV. Setup and hold are checked at every corner
in both modes, on the final layout with extracted parasitics and propagated clocks.

The testbench has nine runs: ``workload`` (the sustained workload, which measures the throughput
and gives the activity for power), ``batches``, ``errors``, ``backpressure``, ``config``,
``core_reset``, ``fabric_reset``, ``both_resets`` and ``reset_sweep``.

Release 1.1 (commit 2e5a235) was built by run 20 with ``make signoff`` from an empty build
folder. The whole sign-off run ended SIGNOFF PASS with 28 checks passed, none failed or open,
and the pending list empty, and the release bars (``make release``) on the same files passed
with 29 checks. Release 1.1 carries two faults of the configuration handshake under a core
reset, which its tests did not reach and which have been mended since (BAGPIPE-SMU design
review, H1 and H2). The figures of run 20 that the other sections do not give are:

==================================  ==========================================  ==============
Check                               Run 20                                      Limit
==================================  ==========================================  ==============
setup, func                         +2.1 ps at SS, +143.6 at TT, +206.2 at FF   0
setup, shift                        +376.5 ps at SS                             0
hold, func                          +20.6 ps at SS, +11.0 at TT, +3.9 at FF     0
hold, shift                         +20.6 ps at SS, +9.8 at TT, +3.9 at FF      0
slew                                no pin over, worst 319.3 ps at SS           320 ps
capacitance                         no pin over                                 Liberty limits
routing                             no router violation                         none
DRC                                 passed on the 89 of 442 windows that the    none
                                    check draws
LVS                                 passed, with metal traced to cell pins      none
coverage                            99.8% of lines, 98.7% of branches           90%
mutants caught, all and control     29 of 30 and 20 of 20                       85% and 70%
==================================  ==========================================  ==============

The surviving mutant is proved equivalent. The project's own scripts measure what the sign-off
command does not, and all passed on run 20's final layout:

* the lane latency, 10 cycles on 3,820 random and edge operands,
* the stage balance (section `S-box lane`_),
* the fanout after cloning, at most 32 sinks for any register in the lanes, the linear layer or
  the stall path, with 32 the largest,
* the SLVT share, 5.3% of cells (4,957 of 93,803) against at most 28%,
* the floorplan targets: utilization, keep-outs, pin sides, macro orientation, chains and
  routing layers,
* the scan shift through all 16 chains,
* the four-state reset simulation, which runs on a flat Verilog copy elaborated by Yosys,
  because Icarus cannot read some of the RTL's SystemVerilog forms,
* the clock slew, which has nothing to judge, because the constraints set no limit on clock
  paths.

Some checks are partial. The DRC check draws 89 of the die's 442 windows, and the others were not
checked. The kit has no antenna rules, so no antenna check is made, and no LVS deck, so LVS
traces metal to cell pins. Every timing and power figure through a macro rests on the
typical-only SRAM views with a 10% derate and is an estimate, and the GDS holds the SRAMs as
empty cells.

The SRAM clock gates (section `Memories`_) and the mend of the configuration handshake under a
core reset (BAGPIPE-SMU design review, H1 and H2) came after release 1.1. The sign-off bench
check measures the same 106.84 cycles a compression with them. Run 29 laid them out from an empty
build folder. Its whole sign-off run ended SIGNOFF PASS, but the lane stage check and the stage
slack report failed on lane 0's spread (212.8 ps), so that layout is not signed off. Run 31
laid out lane 0's own copy for its next-result output from an empty build folder: every project
check passed, the stage balance among them, and the whole sign-off run ended SIGNOFF FAIL on
hold in shift mode, which stands in the pending list. The README gives run 31's figures beside
release 1.1's. Every
layout, timing and power figure in this document that names no other run is release 1.1's.
