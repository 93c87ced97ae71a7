Run 07: first pass to detailed routing
======================================

The RTL of commit 8825864 through the whole flow, with two changes to the back end. The SRAMs
are moved by whole rows until their M4 pins lie on the M4 tracks, because the detailed router of
an earlier attempt found no access to the pins of the egress macro (DRT-0255 on ``rd_out``,
``wd_in``, ``addr_in`` and ``clk``). Clocks may route on M2 to M7, so that an SRAM clock pin,
an M4 shape between data pins, can also be reached from below. Detailed routing did not
converge within the session and was stopped, so there is no fill, GDS or full sign-off run.

Clock tree and repair
---------------------

.. table::

   ==================================  ===========  ===========
   figure                              SS           FF
   ==================================  ===========  ===========
   setup WNS after the tree            -100.1 ps    157.7 ps
   hold WNS after the tree             -86.6 ps     -74.4 ps
   setup WNS after repair              -51.1 ps     175.3 ps
   setup TNS after repair              -16.5 ns     0
   hold WNS after repair               -6.0 ps      -24.7 ps
   ==================================  ===========  ===========

Hold repair found 8,124 failing endpoints and stopped short of its 15 ps margin (RSZ-0064).
The resizer reports 1,815 insertions (RSZ-0032), while ``scripts/cell_count.tcl`` counts 13,463
hold buffers in the repaired database, so one insertion can be a chain of several cells. Clock arrival at the register clock pins, from ``scripts/clock_report.tcl``
on the repaired database (placement-estimated wires, clock wires on M5):

.. table::

   ==========  =======  =====  =======  =======  =======
   clock       kind     pins   SS mean  SS skew  FF skew
   ==========  =======  =====  =======  =======  =======
   core_clk    ungated  2175   394.0    61.3     44.2
   core_clk    gated    7630   383.3    115.9    56.9
   core_clk    SRAM     8      426.8    30.1     28.6
   core_clk    all      9813   385.7    116.6    76.6
   hclk        all      331    148.7    36.4     29.4
   ==========  =======  =====  =======  =======  =======

The spread of the gated registers comes from the clock gates themselves. Each gate's own
subtree is balanced within a few ps, but the gates' clock pins arrive between 211 and 348 ps, so
whole gated groups land up to 55 ps before the ungated registers. A trial stage put a chain of
BUFx2 cells ahead of each early gate (36 cells), which took the SS skew of ``core_clk`` from
116.6 to 77.1 ps. After the same repair, setup at SS was unchanged (-52.0 ps), and hold repair
reported 8,219 insertions instead of 1,815, so the trial was not adopted.

Global routing
--------------

Global routing had no overflow: 104,506 nets and 1,027,171 um of wire, with M2 the fullest
layer at 43.0%.

.. table::

   ==================================  ===========  ===========
   figure                              SS           FF
   ==================================  ===========  ===========
   setup WNS after global routing      -169.4 ps    121.0 ps
   setup TNS after global routing      -86.9 ns     0
   hold WNS after global routing       -11.8 ps     -39.4 ps
   setup WNS after repair              -111.1 ps    150.8 ps
   setup TNS after repair              -95.9 ns     0
   hold WNS after repair               27.0 ps      -8.2 ps
   ==================================  ===========  ===========

The setup repair reached -102.8 ps on 2,107 endpoints. Hold repair then placed only 61 buffers
in about 70 minutes and gave back 8 ps of setup, because nearly every hold fix there worsened a
failing setup path. The stage took 121 minutes, about 35 of them slowed by a memory shortage
from another job on the machine.

The failing endpoints after the tree, grouped by start and end (worst 3,000 endpoints at SS,
placement-estimated wires):

.. table::

   ======  ==================================================================
   count   start group to end group
   ======  ==================================================================
   444     u_linear_layer.partial_held to the context state values
   190     u_linear_layer.partial_direct to the context state values
   81      the linear layer's operand registers to the lane operand registers
   52      s_axis_tvalid to u_ingress.beat_data_q
   45      u_round_sequencer.partial to issue_constant
   31      u_round_sequencer.partial to the linear layer's operand registers
   30      u_linear_layer.partial_held to the linear layer's operand registers
   28      u_round_sequencer.partial to last_element
   24      the lane cube results to the context state values
   ======  ==================================================================

The worst path, from ``u_round_sequencer.partial[2]`` to an operand register of the linear layer,
has 885 ps of logic in 40 cells, so these misses are depth in the RTL and not placement or the
clock tree. Run 08 shortens them.

Detailed routing
----------------

.. table::

   ==================  ==========  ============
   pass                minutes     violations
   ==================  ==========  ============
   first routing       45          43,231
   iteration 1         45          10,060
   iteration 2 (60%)   28          about 9,000
   ==================  ==========  ============

The router took 33 GB on 8 threads. At about 40 minutes an iteration it would not reach a clean
layout within the session, so it was stopped in its second iteration and the database was not
written. The violations were not broken down by rule, since the router writes its report only
every fifth iteration.

Sign-off on the netlist
-----------------------

The function and logic groups of ``signoff run`` ran on this run's netlist (the globally routed
database, whose netlist detailed routing does not change), and the placement, grid and macro
checks on the repaired clock-tree database.

.. table::

   ===========  ======  =====================================================================
   check        result  note
   ===========  ======  =====================================================================
   design       pass
   bench        pass    106.84 cycles per compression
   coverage     pass
   mutants      pass    survivors at round_sequencer.sv:157 and :342, context_sequencer.sv:227
   gatesim      pass    the bench on the synthesized and the final netlist
   size         pass    81,528 synthesized cells by the check's count
   structure    pass    8 constant outputs and 1 unread input, listed
   crossings    pass    7 entries
   equiv        pass    final netlist equal to the synthesized one
   rtl          fail    4,655 of 9,832 registers not matched or differing, 1,028 macro inputs
   placement    pass
   grid         pass
   macros       pass
   ===========  ======  =====================================================================

The rtl check pairs registers by name and function. It found no partner for 784 registers of
the final netlist, among them every register copy of the cloning stage (named
``<register>$_DFF_P__clone<n>``) and two unnamed registers, nor for 322 registers of the RTL
that synthesis removed as constant. What feeds from them is then compared from unrelated start
states, which gives the failing registers and macro inputs. The equiv check, which compares the
same final netlist with the synthesized one, passes, and the bench passes on both netlists.

Not run: routing, antenna, power, IR drop, DRC, LVS and the timing group, since they need the
routed database. The project's own checks on the final layout were not run for the same reason.
Before routing they passed on the repaired clock-tree database: scan shift through all 16
chains, reset state, SLVT share (7.4%), floorplan, lane stages (spread 82.7 ps), cell count
(102,413), fanout (at most 32) and region utilization. The clock slew script had nothing to
judge, since the SDC sets no slew limit on clock paths.
