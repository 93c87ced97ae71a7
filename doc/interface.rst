BAGPIPE-SMU interface
=====================

BAGPIPE-SMU takes key-sorted leaf updates on a 256-bit AXI4-Stream, computes the sparse Merkle
tree of each batch with Poseidon2 compressions, and sends every compression result on a second
256-bit AXI4-Stream. A 32-bit AHB-Lite subordinate holds the control register, the error
counters and a window onto the table of empty-subtree defaults. This document gives everything
that you can see at the ports, so that you can write a testbench from it without the RTL. The
function itself (hash, tree and stack walk) is given in the BAGPIPE-SMU specification, section
Function, and the reference model in ``model/`` computes the expected results.

The block has two clock domains. Both streams run on ``core_clk`` (909 ps) and the AHB port and
``cfg_irq`` run on ``hclk`` (2.5 ns), which is asynchronous to ``core_clk``. Any ratio of the two
clock periods is allowed. The wait-state figures hold at the functional clocks. A "cycle" below
is a ``core_clk`` cycle unless an ``hclk`` cycle is named.

Ports
-----

The top module is ``smu_top`` with parameter ``LANES`` (default 2). The parameter changes the
throughput, never the behaviour at the ports.

================  =====  =====  ==========  ===================================================
Port              Dir    Width  Clock       Description
================  =====  =====  ==========  ===================================================
core_clk          in     1                  Core clock, 1.1 GHz
core_rst_n        in     1      async       Core reset, active low
hclk              in     1                  Fabric clock, 400 MHz
hresetn           in     1      hclk        Reset of the ``hclk`` domain, active low, synchronous
s_axis_tdata      in     256    core_clk    Key or value beat
s_axis_tuser      in     1      core_clk    0 for an update beat, 1 for a flush
s_axis_tlast      in     1      core_clk    Last beat of a packet
s_axis_tvalid     in     1      core_clk
s_axis_tready     out    1      core_clk    Registered, see `When s_axis_tready is high`_
m_axis_tdata      out    256    core_clk    Digest, element i in bits [32i+30:32i], bit 32i+31 zero
m_axis_tid        out    2      core_clk    Context of the compression
m_axis_tuser      out    7      core_clk    Depth of the node produced, 0 to 64
m_axis_tlast      out    1      core_clk    1 on the root beat of a batch only
m_axis_tvalid     out    1      core_clk
m_axis_tready     in     1      core_clk
hsel              in     1      hclk        AHB-Lite subordinate select
haddr             in     12     hclk
htrans            in     2      hclk
hwrite            in     1      hclk
hsize             in     3      hclk
hwdata            in     32     hclk
hready            in     1      hclk
hreadyout         out    1      hclk
hrdata            out    32     hclk
hresp             out    1      hclk        0 OKAY, 1 ERROR
cfg_irq           out    1      hclk        Registered interrupt, active high
scan_en           in     1                  Scan shift enable, 0 in functional mode
test_mode         in     1                  Test mode, 0 in functional mode (`Test mode`_)
scan_in           in     16                 Scan chain inputs
scan_out          out    16                 Scan chain outputs (0 until scan is stitched)
================  =====  =====  ==========  ===================================================

In functional mode you must hold ``scan_en`` and ``test_mode`` at 0. The AHB signals not listed
(``hburst``, ``hprot``, ``hmastlock``) are not used and need not be connected.

Field elements
--------------

Every element is an integer of the KoalaBear field, p = 2^31 - 2^24 + 1 = 0x7F000001, and is
carried in a 32-bit lane of a 256-bit word. Lane i is ``tdata[32i+31:32i]``. An element is
canonical when the 32-bit lane, read as an unsigned number, is below p, so any lane with bit 31
set is not canonical. The block sends only canonical elements, with bit 31 of every lane at 0.

Update stream
-------------

A beat is taken at a rising edge of ``core_clk`` at which ``s_axis_tvalid`` and
``s_axis_tready`` are both 1.

Beat formats
~~~~~~~~~~~~

============  ============  ============  =====================================================
Beat          s_axis_tuser  s_axis_tlast  s_axis_tdata
============  ============  ============  =====================================================
key           0             0             key in [63:0], bits [255:64] ignored
value         0             1             eight elements, element i in lane i
flush         1             1             ignored
============  ============  ============  =====================================================

A packet is every beat up to and including the next beat with ``s_axis_tlast`` = 1. The only
well-formed packets are an update, which is exactly a key beat followed by a value beat, and a
flush, which is exactly one flush beat. The key is an unsigned 64-bit number. Its top two bits,
``key[63:62]``, select the context (0 to 3).

A batch is the sequence of updates from the previous flush (or from reset) up to and including
the next flush. Updates of one context must arrive in strictly increasing key order within a
batch. The four contexts may be interleaved in any way.

Errors and dropped updates
~~~~~~~~~~~~~~~~~~~~~~~~~~

A packet that breaks one of the rules below is dropped. Every beat of it is still taken. A
dropped packet is counted once, in exactly one counter, and sets that counter's sticky bit. The
checks are made in the order of the table, and the first that fails names the error.

==========  ===========================================================================
Error       Failing packet
==========  ===========================================================================
frame       Any packet that is not exactly [key, value] or [flush]. Examples: a lone
            value beat (``tuser`` = 0, ``tlast`` = 1 as the first beat), a flush beat with
            ``tlast`` = 0, a packet of three or more beats, and an update packet in which a
            beat has ``tuser`` = 1.
canonical   A well-framed update whose value beat has a lane at or above p.
order       A well-framed, canonical update whose key is not strictly above the previous
            accepted key of its context in the current batch. The first key of a context
            in a batch has no previous key and never fails this check, so key 0 is
            accepted as a first key.
==========  ===========================================================================

A dropped update changes nothing but its counter and sticky bit (and ``cfg_irq`` through them).
In particular it does not change the previous key of its context, it sends no result beat, and
the next update of the context is checked against the last accepted key. A frame error is
counted only after the beat with ``tlast`` = 1 has been taken, so a packet that never ends is
never counted. A well-framed flush is never dropped.

When s_axis_tready is high
~~~~~~~~~~~~~~~~~~~~~~~~~~

``s_axis_tready`` comes straight from a register, except that the core's registered reset
forces it low (section `Resets`_). It is 1 in a cycle only when all of the following hold:

* the core domain is out of reset,
* ``CTRL.ENABLE`` has reached the core, or a packet is in progress (section
  `Enabling and stopping`_),
* no queue holds more than 60 of its 64 words, because the context of a packet is not known
  before its key beat and the beats already in flight still need room,
* no flush marker is still to be written, and
* the ingress buffer port is not reserved for a queue read.

Each queue holds 64 words: an update takes two and a flush marker one. A beat is written into
the buffer one cycle after it is taken, and the buffer has a single port. The stack sequencer
reads an update as two words in consecutive cycles, and ``s_axis_tready`` is set low for the two
cycles before them, so expect it to drop for two cycles for every update read during steady
traffic. After a flush beat it stays low for at least four cycles while the markers are written,
and longer when a queue read falls in those cycles. You can keep ``s_axis_tvalid`` high across
these cycles. A beat offered while ``s_axis_tready`` is 0 is never lost: it is taken when
``s_axis_tready`` next rises.

Result stream
-------------

Every compression that the block performs produces exactly one result beat. A beat is taken at
a rising edge of ``core_clk`` at which ``m_axis_tvalid`` and ``m_axis_tready`` are both 1. Once
``m_axis_tvalid`` is 1, it stays 1 and every other ``m_axis`` output stays unchanged until the
beat is taken. Only a core reset removes a beat that is offered (section `Resets`_).

============  ===============================================================================
Signal        Content
============  ===============================================================================
m_axis_tdata  The eight-element result, element i in bits [32i+30:32i], bit 32i+31 zero.
m_axis_tid    The context that performed the compression (see below for the root merge).
m_axis_tuser  The depth of the node produced: 64 for a leaf hash, d - 1 for a fold at depth d,
              1 for the two nodes below the root and 0 for the root.
m_axis_tlast  1 on the root beat only.
============  ===============================================================================

Beats per packet
~~~~~~~~~~~~~~~~

For an accepted update with key k after previous key q of the same context, let s be the length
of the prefix that k and q share (2 to 63). The update produces 63 - s fold beats, with depths 63
down to s + 1 in that order, and then the leaf hash of k with depth 64. The first accepted key of
a context in a batch produces only its leaf-hash beat.

A flush produces, for every context that accepted a key in the batch, 62 fold beats with depths
63 down to 2. A context without a key stands as the default D[2] and produces no beat. Then the
root merge produces three beats: the left node at depth 1 from contexts 0 and 1, the right node
at depth 1 from contexts 2 and 3, and the root at depth 0 with ``m_axis_tlast`` = 1. The three
merge beats are produced even when the batch is empty. The root merge beats carry
``m_axis_tid`` 0 for the left node and the root and 2 for the right node.

Order of beats
~~~~~~~~~~~~~~

The beats of one context leave in the order in which that context performed its compressions,
which is the order given above. The interleaving of different contexts depends on the schedule
and is free, so a testbench must compare the beats of each context as four separate sequences.
The right depth-1 beat and the left one may leave in either order. The root beat follows every
other beat of its batch, and beats of the next batch may leave before it. Every context with
work makes progress, and the spacing of one context's results is free.

Backpressure
~~~~~~~~~~~~

Up to 63 results wait in the egress buffer. A context starts a compression only after it has
reserved an entry, so holding ``m_axis_tready`` at 0 stops the compressions once the buffer is
full, then fills the queues, and then holds ``s_axis_tready`` at 0. No result is lost or
duplicated, and nothing else changes in the results. When every compression waits for an
entry, the results that follow leave in the same cycles counted from the rise of
``m_axis_tready``, however long it was held low. A beat can leave at most every third cycle, so
do not expect ``m_axis_tvalid`` to stay high on consecutive beats.

Configuration registers
-----------------------

AHB-Lite transfers
~~~~~~~~~~~~~~~~~~

A transfer is addressed to the block when, at a rising edge of ``hclk``, ``hsel`` = 1,
``hready`` = 1 and ``htrans`` is NONSEQ or SEQ. IDLE and BUSY transfers get an OKAY response
with no wait state and have no effect. Only word transfers are supported: ``hsize`` must be 2
(32 bits) and ``haddr[1:0]`` must be 0, else the transfer gets ERROR and has no effect.

An ERROR response takes two ``hclk`` cycles: ``hresp`` = 1 with ``hreadyout`` = 0 in the first,
and ``hresp`` = 1 with ``hreadyout`` = 1 in the second. A transfer that gets ERROR changes no
register, counter or table row.

Accesses to CTRL, STATUS and to words 0 to 6 of the defaults window complete with no wait state.
Accesses that reach into the core domain (the error counters, a write of ERROR_CLEAR, the write
of word 7 of a default row and every defaults read) go through a request-acknowledge handshake, and
``hreadyout`` stays 0 until the acknowledge returns. Read data is valid on ``hrdata`` in the
cycle in which ``hreadyout`` returns to 1 with an OKAY response.

An isolated handshake access takes about six wait states: one ``hclk`` cycle to raise the
request, two or three ``core_clk`` edges to synchronize it, up to four core cycles to serve it
(up to two more when a defaults access waits for the port), and two or three ``hclk`` edges to
synchronize the acknowledge. That is at most eight wait states. A handshake access that follows
another one at once also waits for the previous handshake to return to idle, which takes at most
five more. A handshake access whose address phase comes g ``hclk`` cycles after the previous
handshake ended waits at most 5 - g more (none from g = 5). The first cycle of an ERROR response
counts as a wait state. An access that gets more than 16 wait states is a failure.

Register map
~~~~~~~~~~~~

=============  ==================  ======  =========================================================
Address        Name                Access  Content
=============  ==================  ======  =========================================================
0x000          CTRL                RW      [0] ENABLE, [1] FRAME_IRQ_EN, [2] CANONICAL_IRQ_EN,
                                           [3] ORDER_IRQ_EN. Reset value 0. Other bits read 0 and
                                           ignore writes.
0x004          STATUS              RO      [0] STOPPED, [1] FRAME_ERROR, [2] CANONICAL_ERROR,
                                           [3] ORDER_ERROR, [4] CORE_RESET. Other bits read 0.
0x008          ERROR_CLEAR         WO      Writing 1 to bit 1, 2 or 3 clears the FRAME, CANONICAL or
                                           ORDER sticky bit and its counter. Reads as 0 with no
                                           wait state.
0x010          FRAME_ERRORS        RO      [15:0] count of frame errors, saturating at 0xFFFF
0x014          CANONICAL_ERRORS    RO      [15:0] count of canonical errors, saturating
0x018          ORDER_ERRORS        RO      [15:0] count of order errors, saturating
0x800-0xFFF    DEFAULTS            RW      Row d = ``haddr[10:5]``, word w = ``haddr[4:2]``
any other                                  ERROR
=============  ==================  ======  =========================================================

A write to STATUS or to a counter gets ERROR. The upper bits of the counters read 0.

STATUS holds levels synchronized into ``hclk`` from the core domain. STOPPED is 1 when the core
has stopped (section `Enabling and stopping`_). The three error bits are the sticky bits, which
live in the core domain. CORE_RESET is 1 while the core domain is in reset. Each of these bits
reaches STATUS two to three ``hclk`` cycles after it changes in the core.

Error counters, sticky bits and cfg_irq
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counters and sticky bits are kept in the core domain. A dropped packet increments its
counter (unless it is at 0xFFFF) and sets its sticky bit in the same cycle, so back-to-back
errors are counted exactly. A dropped packet's counter and sticky bit change at the second
``core_clk`` edge after the edge that takes its last beat. A counter read goes through the handshake and returns the count at
the moment the core serves the request. A write to ERROR_CLEAR goes through the handshake too,
and its OKAY response means that the clear has been done in the core. If an error of the same
kind is detected in the cycle in which the core performs the clear, the error wins: the counter
reads 1 and the sticky bit stays set.

``cfg_irq`` is a register on ``hclk``. It is 1 when any of the three synchronized sticky bits is 1
together with its enable in CTRL. It follows a change of CTRL one ``hclk`` cycle after the write
and a change of a sticky bit one cycle after STATUS shows it. No event pulse crosses between
the domains, so ``cfg_irq`` is a level and you clear it by clearing the sticky bits or the
enables.

Defaults window
~~~~~~~~~~~~~~~

The defaults table holds the empty-subtree digest D[d] for every depth. Row d holds D[d] for
d = 1 to 63 and row 0 holds D[64]. The block reads rows 0 and 2 to 63. Row 1 can be written and
read but is never used, because both depth-1 nodes are always computed. You must load every row
that the block reads before the first update. Neither reset clears the table.

Word w of a row is element w of the digest. The window is open only while STATUS.STOPPED is 1.
Any access to it while STOPPED reads 0 gets ERROR and changes neither the staging registers nor
the table.

Writes
   A write of word w, for w = 0 to 6, stores the word in staging register w with no wait state.
   The staging registers are indexed by word only. A write of word 7 sends the seven staged
   words and the written word 7 to row ``haddr[10:5]`` through the handshake, so you load a row
   by writing words 0 to 7 in order. The staged words stay as they are after the commit.

Reads
   A read of word w fetches the whole row through the handshake and returns word w. A read never
   returns staged data.

Stopped check in the core
   STOPPED in STATUS lags the core by the synchronizer. The core therefore checks its own stopped
   state when it serves a table request and refuses the request when the core is not stopped.
   A refused access gets ERROR after its wait states and leaves the table unchanged.

Enabling and stopping
---------------------

``CTRL.ENABLE`` is synchronized into the core domain. The core applies it only between packets:

* When ENABLE falls while a packet is in progress, the rest of that packet is still taken, and
  ``s_axis_tready`` stays 0 from the end of the packet. A key beat is therefore never separated
  from its value beat.
* The core goes on with every update and flush already queued, and the egress stream drains.
* When ENABLE rises, ``s_axis_tready`` can rise at the next packet boundary, which is at once
  when no packet is in progress.

A write of ENABLE reaches the core within four core cycles of the ``hclk`` edge that ends the
write, and ``s_axis_tready`` follows at the next edge.

The core is stopped when its synchronized ENABLE is 0 and every queue, context, permutation and
egress entry is idle. STATUS.STOPPED is that flag after synchronization. A core that is held by
``m_axis_tready`` = 0 with results waiting never stops.

The interrupt enables act only in the ``hclk`` domain and take effect at once.

Memories
--------

The block holds eight single-port SRAM macros on ``core_clk``: the ingress buffer (two 256 x 128
macros side by side), the four context stacks, the defaults table and the egress buffer (64 x 256
each). Only the defaults table can be reached from the ports, through the defaults window.

Each macro is clocked through a clock gate of its own, enabled by the macro's chip enable. In
functional mode a macro is therefore clocked only in the cycles in which it is read or written.
While its chip enable is low it is not clocked, and its read data holds the value of its last
read until its next read, as it would with the clock running. A write leaves the read data as it
was. No cycle, result or response at the ports depends on the gates. With ``test_mode`` = 1
every gate is open and every macro is clocked in every cycle, and a macro whose chip enable is
low still ignores the edge.

The gates were added after RTL freeze, after release 1.1, to save the clock power that the
macros draw on every edge (BAGPIPE-SMU specification, section Memories). Release 1.1 has no
SRAM clock gates and clocks every macro in every cycle, with the same behaviour at the ports.

Resets
------

Both resets are active low, and neither clears the defaults table or the contents of the stack
and buffer memories (the memories are made invalid by their valid bits and pointers, section
`Memories`_).

``core_rst_n`` is asserted and released asynchronously at the port. Both edges pass through the
two flops of the reset synchronizer, so the core, including the ``s_axis_tready`` gate, sees a
registered reset ``core_reset_n`` that falls and rises at a rising edge of ``core_clk``, two or
three edges after the port changes. In test mode the synchronizer is bypassed.

``hresetn`` is the synchronous reset of every ``hclk`` flop and is sampled directly, with the
setup and hold of an AHB input. There is no synchronizer on it, so an AHB manager can start a
transfer in the first ``hclk`` cycle after the release.

What each reset does
~~~~~~~~~~~~~~~~~~~~

=======================  ==========================================================================
Reset                    Effect
=======================  ==========================================================================
core_rst_n alone         Discards every queued update and marker, every context's state, previous
                         key and stack valid bits, every egress entry not yet taken, and clears the
                         error counters and sticky bits. ``s_axis_tready`` is 0 from the edge at
                         which ``core_reset_n`` falls, and ``m_axis_tvalid`` is 0 from the next
                         edge, even if a beat was offered. A beat can still be taken at the first
                         two ``core_clk`` edges after the port falls (three when the first
                         synchronizer flop resolves late), and it is discarded with the queues. The
                         ``hclk`` domain keeps running. CTRL keeps its value, STATUS.CORE_RESET
                         reads 1 and STATUS.STOPPED 0, so every handshake access and every access
                         to the defaults window gets ERROR until the core is out of reset and
                         stopped. With ENABLE = 1, STOPPED can read 1 for one ``hclk`` cycle as
                         the core leaves reset.
hresetn alone            Clears CTRL and ``cfg_irq`` and returns the ``hclk`` side of the handshake
                         to idle. From the first ``hclk`` edge of the reset, ``hreadyout`` is 1 and
                         ``hresp`` OKAY. You must drive ``htrans`` to IDLE during the reset, and a
                         transfer in that time is ignored. The staging registers are undefined
                         afterwards, so you must write all eight words of a row again. ENABLE = 0
                         reaches the core within four core cycles, and the core finishes its
                         packet and its queued work and stops, as for a write of ENABLE = 0. The
                         counters, sticky bits and the core's state are kept.
both                     Both of the above. The two may be asserted and released in any order.
=======================  ==========================================================================

A handshake access cut by ``core_rst_n`` ends with ERROR, unless the core had already served it
before ``core_reset_n`` fell. Such an access may end with OKAY or ERROR, and its effect (a row
written, a count read) is complete. A core reset never performs an access that it has cut, not
even after its release.

A handshake access cut by ``hresetn`` is abandoned with the rest of the bus state. The core
finishes a table access that it had already taken, so a cut row write leaves the row with
either all its old or all its new words, and you must write the row again.

Minimum lengths
~~~~~~~~~~~~~~~

``core_rst_n`` must stay low for at least 9 ``core_clk`` cycles, at least 3 ``hclk`` cycles and
at least 3 + ceil((2 Th + 50 ps) / Tc) ``core_clk`` cycles, whichever is longest, where Tc is the
``core_clk`` period and Th the ``hclk`` period. With the functional clocks that is 9 core cycles
(8.2 ns), and with ``hclk`` at 20 ns it is 60 ns. The synchronizer takes two or three edges to
assert the reset and two or three to release it, so the core sees a reset at most one cycle
shorter than the port's, and one edge of it resets every core flop.

The core raises the CORE_RESET flag for as long as it is in reset. The ``hclk`` side must sample
that flag, or a handshake access in flight would wait for an acknowledge that the reset has
cancelled. Once it sees the flag, the ``hclk`` side raises no request and ends a waiting access
with ERROR. A request that it raised just before, while the flag was still crossing, may reach
the core late. The core therefore looks for a cut request only from the third cycle after its
release, and waits until it sees that request low before it serves again. The third term of the
minimum lets such a request reach the core by then, so that a reset never performs an access
that it has cut. It takes each synchronizer as two edges, or three when its input changes less
than 50 ps before the first sampling edge and the first flop resolves to the old value.

``hresetn`` must stay low for at least 4 ``hclk`` cycles (10 ns) with the functional clocks. For
other clocks the minimum is the larger of 2 and ceil(12 Tc / Th) - 1 ``hclk`` cycles, where Tc
is the ``core_clk`` period and Th the ``hclk`` period. A table access that the core took just as
the reset began still runs to its acknowledge, which rises and falls within 12 core cycles of the
reset's first edge. The ``hclk`` side must not sample that acknowledge after its next request has
risen, or it would take it as the answer to the next access.

When you assert both together, use the longer of the two.

The first cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``core_rst_n`` rises, ``core_reset_n`` rises two or three edges later, and
``s_axis_tready`` rises two edges after that at the earliest, when ENABLE is 1. A beat
that you offer in the first cycle after the release waits and is taken when ``s_axis_tready``
rises. STATUS.CORE_RESET falls about three core cycles and three ``hclk`` cycles after the
release. Until then a handshake access gets ERROR, and accesses to CTRL and STATUS complete
normally.

After ``hresetn`` rises, a transfer in the first ``hclk`` cycle is taken and answered normally.
CTRL written in that cycle keeps its value. A handshake access that starts while the core side
is still returning to idle from a cut handshake waits in wait states until it can be served.

Test mode
---------

``test_mode`` and ``scan_en`` serve scan test, and both must be 0 in functional mode.
``test_mode`` is held at 1 for the whole of a test. With ``test_mode`` = 1:

* every clock gate is held open through its test enable, so every flop is clocked in every cycle.
  The eight SRAM clock gates are among them, so every SRAM macro is clocked in every cycle too.
* the core reset synchronizer is bypassed, so ``core_rst_n`` reaches the core registers directly,
  and a low ``core_rst_n`` resets the core at the next ``core_clk`` edge at which ``scan_en`` is 0.

With ``scan_en`` = 1 every scan flop takes its scan input, and the 16 chains shift from
``scan_in`` to ``scan_out``. The SRAM inputs follow the shifting flops, so a shift can write the
macros, the defaults table among them. The chains, the shift clocks and the order in which you
enter and leave scan are given in the BAGPIPE-SMU integration notes, section Test modes and scan.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource.

=============================  ==============================================================
Requests                       Outcome
=============================  ==============================================================
Defaults port: four contexts   Context reads go first. The table request gets the port in
and the AHB table request      every other cycle at least, and at once when no context is
                               working. Contexts only read, and a table request reaches the
                               port only while the core is stopped, so the order of grants
                               is free and changes no result.
Ingress buffer port: beat      Never in the same cycle. No beat is taken in the cycle before
writes, marker writes and      a read cycle, so no beat write falls in one. A pending marker
queue reads                    write waits for a cycle without a read, and ``s_axis_tready``
                               stays low until every marker is written. A flush followed at
                               once by a key beat, and two flushes in a row, are taken
                               without loss.
Stack push and read of the     A push only sets a valid bit, because the digest was written
same entry                     into the stack when it was produced, and the next fold reads
                               its sibling only after that. The fold therefore always uses
                               the new digest (keys 4, 5, 8 in one context).
Egress entries                 Each compression reserves its entry when it starts, so a
                               result can always be written in the cycle in which it
                               finishes, and the output read waits for a cycle without a
                               write. Results leave in the order in which they finished.
Flush and queued updates       A flush is queued behind every update taken before it, in all
                               four queues. The dispatcher's previous key of every context is
                               cleared when the flush is taken, and the stack sequencer clears
                               its own copy when it reaches the marker, so updates of the next
                               batch are checked against the new batch only.
CTRL written while busy        ENABLE acts between packets as described above. The interrupt
                               enables act at once. A write never changes a queued update.
Defaults access right after    STATUS.STOPPED reads 0 until the core has drained its work
ENABLE = 0                     and the flag has crossed, so the access gets ERROR and
                               changes nothing, even with an update in flight. Poll STOPPED
                               before you use the window.
Defaults write meets           If the core still sees itself stopped when it serves the write,
ENABLE = 1                     the row is written and the access gets OKAY, before any
                               update can read it. If the core has already started, the
                               access gets ERROR and the table is unchanged. Which happens
                               depends on the synchronizers and is free.
ERROR_CLEAR meets an error     The error wins in the cycle of the clear (counter 1, sticky
                               bit set).
Counter read meets an error    The read returns the count before or after the error. The
                               order is free, and no error is lost.
Reset meets a handshake        See `What each reset does`_.
=============================  ==============================================================
