BAGPIPE-SMU specification
=========================

BAGPIPE-SMU is a sparse Merkle state updater for the rollup prover ASIC, which carries eight
instances. It takes key-sorted leaf updates on a 256-bit AXI4-Stream from the memory side,
builds the 64-level tree of each batch with Poseidon2 compressions in four independent subtree
contexts, and sends every compression result to the trace writer on a second 256-bit stream.
The block is closed flat in ASAP7 at 1.1 GHz with about 52,000 placed cells and eight SRAM
macros. What you see at the ports and registers is given in the BAGPIPE-SMU interface document.
This document gives the function, the units and their schedule, the memories, clocks and resets,
and the floorplan and power plan.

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

======================  ======================  ===============================================  =======
Unit                    Module                  Role                                             Cells
======================  ======================  ===============================================  =======
ingress dispatcher      ingress_dispatcher      framing, canonical and order checks, four        2,500
                                                queues in the ingress buffer
stack sequencer         stack_sequencer         previous key, shared prefix, 64 stack valid      5,000
                                                bits, sibling read, push, flush and merge
                                                for each context
round sequencer         round_sequencer         round counters of the four contexts, lane        2,000
                                                issue and linear-layer arbitration
S-box lanes             sbox_lane, field_mul    (x + c)^3 mod p, two four-stage multiplies       8,000
                                                                                                 a lane
linear layer            linear_layer            four state registers, external and internal      14,000
                                                matrices
round constants         round_constants         148 constants as logic                           2,000
egress formatter        egress_formatter        egress buffer, output register and               2,500
                                                AXI4-Stream master
AHB-Lite configuration  ahb_config              registers, defaults window, handshake into       3,000
                                                the core
======================  ======================  ===============================================  =======

The cell counts are planning figures. With two lanes they come to about 47,000 synthesized
cells (8,000 of them in the second lane), and the first synthesis replaces them. The first unit
synthesis of the linear layer (Yosys with the ABC speed script, LVT at SS, before placement) gave
54,876 cells and a third stage of about 1,230 ps, far over its plan. The floorplan and the cell
count below hold only once that unit is brought back to its plan.

S-box lane
~~~~~~~~~~

A lane accepts one operand every cycle and never stalls. The operand register holds
(x + c) mod p. The first multiply forms x^2 and the second x^3, each in four stages, and a final
stage subtracts p once to make the result canonical. Each multiply returns a 32-bit value below
2p, so the square enters the second multiply as a 32-bit multiplicand, still with 31 partial
product rows. An operand issued in cycle t gives its result
in cycle t + 10, counting the operand and result registers, which is the specification's limit.
The context and element tags travel with the data. Each stage is clock gated by its own valid
bit.

The stages are cut by delay, not by function. A stage has about 730 ps of logic at SS (section
`Timing budgets`_). The lane was planned at about 3.9 ns of logic, about 430 ps for each of its
nine boundaries. The compressor tree stops at two carry-save rows, and the reduction folds both
rows directly with 2^31 = 2^24 - 1 mod p, so the product never needs its 62-bit carry-propagate
add. Each multiply is cut as:

1. partial products and seven compressor levels, down to three rows,
2. the last compressor level and six levels of the first fold,
3. a 35-bit add,
4. the last fold of the top four bits and a 32-bit add.

Every stage's worst setup path must lie within 100 ps of every other's.

Linear layer and round sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane results are written straight into their context's state register, so a busy linear layer
never backs up a lane. The linear layer is a three-stage pipeline shared by the four contexts,
with one context entering a cycle, partial rounds ahead of full rounds, and a start always
taking the first stage. The first stage forms the carry-save column, block and total sums, the
second a four-row sum to 37 bits, and the third folds bits 36 to 31 (2^31 = 2^24 - 1 mod p),
adds the partial-round result and picks the canonical candidate. The internal diagonal is applied
with shifts. In a partial round the first two stages run while element 0 is in the lane. The
third stage forwards elements 0 to LANES - 1 straight into the lane operand registers, so the
operand register costs no cycle. The partial-round sum fans out to all sixteen elements, so its
registers are cloned after placement.

Lane l carries only the elements e with e mod LANES = l, so a partial-round element always uses
lane 0. Each cycle, every lane takes one element by this rule:

1. Partial-round elements issue first, whichever context they belong to.
2. Full-round elements of contexts 0 and 1 issue before those of contexts 2 and 3.
3. Within a pair, the context whose current round began earlier goes first.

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
after the other from the same macro. The plan had the next sibling read one compression ahead.
The just-in-time read costs about 1% of a compression and removes the per-context operand
registers, which halved the sequencer's size. A push writes no data and a stacked entry is read
only after it was written, so the case of key 5 after key 4, where a push and the next fold's
read meet at depth 64, needs no forwarding path.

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
marker. A beat is written one cycle after it is taken. The buffer has one port, so an update is
read as two words in the two cycles that follow a request, and ``s_axis_tready`` is lowered for
the two cycles before them. The model's sustained case includes these two read cycles an update.

The egress buffer holds the results in the order in which they finish. A context reserves an
entry when it starts a compression, and a start decided while the count is sampled is counted a
cycle later, so 63 of the 64 entries are usable. A result is written into the macro in the cycle
in which it finishes. The output register is loaded only when it is empty, so a beat can leave
every third cycle. The context and depth tags ride in the eight spare bits (bit 31 of each
element) of the egress word, so no tag file is needed. Depths 2 to 64 are coded as the context
and depth - 2, and the depth-1 nodes and the root as all ones in the low six bits, with the
context field telling them apart. The output forces bit 31 of every element to zero.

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
external matrix. The external layer with its reduction to canonical form does not fit two stages
of about 550 ps, so the built linear layer has three stages and a full round takes one cycle more.

==================================  =====  ===========  ============
Step                                Count  Plan         Built
==================================  =====  ===========  ============
start and initial external layer    1      3            3
full round (8 issue, 10 lane,       8      19 each      20 each
matrix overlapped)
partial round (1 issue, 10 lane,    20     11 each      11 each
internal matrix)
output                              1      2            included
total                                      377          383
==================================  =====  ===========  ============

A context alone uses the lanes for 8 x 16 + 20 = 148 of the 2 x 383 = 766 issue slots of its
compression. With four contexts out of phase, four compressions complete every 383 cycles, about
96 cycles a compression (94 with the planned 377), against the specification's limit of 112. The
stack sequencer needs four cycles from the end of a permutation to the context's next start, and
five when the sibling is stacked, so a busy context completes a compression about every 387
cycles, about 97 cycles a compression for four. One lane is bound by its 148
issue slots a compression per context, at least 148 cycles a compression for four contexts, which
misses the limit.

Contexts that start together (after reset or after a flush) stay in lockstep, because their
partial rounds never collide. Four contexts in a full round then need 64 lane slots, which take
32 cycles instead of 19. The first estimate of that case was 455 cycles a compression per context,
113.75 cycles a compression, above the limit. Contexts 0 and 1 therefore have priority over
contexts 2 and 3 for full-round issue. A pair alone needs 32 of the 40 slots of a 20-cycle full
round, so it runs at full speed, and the two pairs settle half a compression apart, where their
full-round phases never meet.

Pair priority alone starves the low pair in its partial rounds, which then wait for lane slots
behind the high pair's full rounds. Partial-round elements therefore issue first, whichever
context they belong to, and the pair priority applies only between full-round elements. The
high pair's full rounds use 16 of lane 0's 20 slots in each 20-cycle round, and the low pair's
partial rounds need two lane-0 slots every 11 cycles, about 3.6 of the 4 left, so the high pair
still runs at full speed. A fixed order inside each pair starves context 3, and the age bit of
rule 3 prevents that.

The schedule model (``model/schedule.py``) runs the lanes and the linear layer cycle by cycle
with the planned timing: 19-cycle full rounds, any element on any lane, and a fixed order 0, 1,
2, 3 between full-round elements. It gives 377 cycles for one context alone with two lanes, 441
with one and 361 with three. Its figures below therefore rest on the plan, not on the built
schedule, and are rerun with the built timing and issue rule before the RTL is frozen. Four cases
are measured, in cycles a compression:

* synchronized: the four contexts start in the same cycle with unlimited work,
* after reset: the contexts start as their first interleaved updates arrive,
* after flush: steady work of 62 folds per context, the merge, and a restart after the root,
* sustained: 40 updates per context with the same 62-bit offsets in every quarter, round robin
  over the contexts, 32-update queues with a registered ``s_axis_tready``, two read cycles an
  update, the real egress buffer and a flush at the end (9,279 compressions from the first beat
  to the root beat).

=====  ==================  ============  ===========  ===========  =========
Lanes  Issue rule          Synchronized  After reset  After flush  Sustained
=====  ==================  ============  ===========  ===========  =========
1      partial first       157.54        157.57       160.76       189.06
2      partial first       99.13         99.16        101.49       96.70
2      pair priority only  110.05        110.08       112.62       127.50
2      rotating            119.12        119.14       113.83       117.67
3      partial first       92.59         92.62        94.45        91.56
=====  ==================  ============  ===========  ===========  =========

With the planned timing, two lanes with partial-round elements first meet the limit in every
case, with 101.49 after a flush as the worst. Pair priority alone and a plain rotating issue,
which leaves the contexts in lockstep, both miss it. With one lane the fixed full-round order
starves context 3, which then finishes the sustained batch alone. The egress buffer never held more than five results in these runs.

The permutation engine's unit test (``tests/perm/run.sh``) runs the built engine with the real
lanes on ten compressions per context of equal work. At two lanes it measures 105.15 cycles a
compression, where the model gives 112.65 for the same ten jobs, so short runs are dominated by
their start and end and the sustained figure is the one to judge by. The
testbench measures the same figure on its sustained workload
(``bench_cycles_per_compression``), and that figure, not the model's, is held against the limit.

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

Modes
-----

=======  ===================================  ==============================================
Mode     Clocks                               Setting
=======  ===================================  ==============================================
func     core_clk 909 ps, hclk 2.5 ns         scan_en = 0, test_mode = 0
shift    both at 10 ns                        scan_en = 1, test_mode = 1
=======  ===================================  ==============================================

Full scan covers every flop except the reset synchronizers, in 16 chains: 15 on ``core_clk`` and
one on ``hclk``, so no chain mixes clocks. Clock gates are ICG cells behind ``clock_gate``, on
each lane stage, on each state element and pipeline stage of the linear layer, and on the wide
registers of the stack sequencer and the egress formatter, with the test enable on
``test_mode``.
ASAP7 scan flops have only an inverted output, so the chains invert, and the scan shift
simulation allows for it.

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
placement.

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

Floorplan
---------

The outline is a rectangle, 1.6:1, long from west to east, at 53% starting utilization counting
cells and macros. The macros cover 6 x 33.25 x 46.8 + 2 x 16.72 x 84 = 12,146 um2, and 52,000
cells at about 0.14 um2 a cell cover about 7,300 um2. The core is therefore
(12,146 + 7,300) / 0.53 = 36,700 um2, and at 1.6:1 about 242 x 151 um. The outline is recomputed
from the first synthesis and fixed at RTL freeze.

::

   north: clocks, resets, AHB, cfg_irq                                 y=151
   +-----------------------------------------------------------------------+
   |    |    |    | ST0 >| ch |< ST1 | ch |< DF  |                         |
   |    |    |    |      |    |      |    |      |                         |
   |IN0>|disp|<IN1    lane 0    state, linear layer,          formatter |<EG|
   |    |    |    |             round sequencer                          |   |
   |    |    |    | ST2 >| ch |< ST3 |   lane 1, round constants         |
   +-----------------------------------------------------------------------+
   south: scan                                                           y=0

=============  ==============  ==============  ================================================
Region         x (um)          y (um)          Content
=============  ==============  ==============  ================================================
ingress band   0 to 49         centred         IN0 (MY) flush west, a 15.5 um dispatcher
                                               channel, IN1 (R0), pins facing the channel
north row      52 to 182       104.2 to 151    ST0 (MY) at 52, ST1 (R0) at 100.25, DF (R0) at
                                               148.5, each pair of pin faces across a 15 um
                                               channel
south row      52 to 134       0 to 46.8       ST2 (MY) at 52, ST3 (R0) at 100.25, pins across
                                               a 15 um channel
centre band    49 to 185       47 to 104       lane 0 to the west, state registers, linear
                                               layer and round sequencer in the middle
south-east     134 to 208      0 to 47         lane 1 and the round constants
egress band    185 to 242      centred         EG (R0) flush east, pins facing the formatter
=============  ==============  ==============  ================================================

The margins follow from the macro sizes. In each row a stack macro ends at 52 + 33.25 = 85.25 um,
and the next starts 15 um later at 100.25 um and ends at 133.5 um. DF at 148.5 um leaves another
15 um and ends at 181.75 um. The ingress band holds 16.72 + 15.5 + 16.72 = 48.94 um. EG occupies
x = 208.75 to 242. A channel that holds cells is at least 15 um wide so that its rows get tap
cells, and the mouths of narrower gaps carry soft blockages. Macros are placed only in R0 or MY,
so that their M4 pins stay horizontal.

Lane 1 and the round constants sit south-east of ST3 so that the centre band starts near 50%
utilization. Ingress and stack reads travel along the long axis and their timing is budgeted
above.

The stream ports cross IN0 and EG on M6, the first horizontal layer above the macros' M1 to M4
blockages (M5 and M7 are vertical). Ingress (260 pins) is on the west edge, egress (268 pins) on
the east edge, clocks, resets, AHB and ``cfg_irq`` (91 pins) on the north edge and scan (34 pins)
on the south edge. At the 64 nm M6 pitch a 151 um edge has about 2,350 tracks, so the stream pins
fit with room to spread.

Power
-----

VDD and VSS use the kit's M1 and M2 rails, straps on M5 and M6 (over the macros too, to reach
their M4 pins), and a mesh on M8 and M9 whose M9 straps are the block's supply pins. Signals stay
on M1 to M7. Static IR drop is held to 3% of the supply on each rail, about 21 mV at 0.7 V,
assuming 3 mW for each macro (24 mW for the eight). The logic power for the IR analysis comes
from the activity of the sustained workload.

Sign-off
--------

The design has one level, ``smu``, with top module ``smu_top``. Its configuration is
``signoff/smu.toml``, which includes the locked limits in ``signoff/smu.limits.toml``. Corners are
the kit's SS (0.63 V, 100 C), TT and FF, with 5% OCV. Setup is checked at SS and hold at SS and
FF, in both modes.

The project's own scripts measure what the sign-off command does not: the lane latency, the
stage balance, the fanout after cloning (at most 32 sinks for any register in the lanes, the
linear layer or the stall path), the SLVT share (at most 28% of cells), the utilization, the pin
sides, the scan shift through every chain and the four-state reset simulation. The runs that
give these figures are recorded in ``runs/``. None of them has been run at the time of writing,
and every figure above is a plan.
