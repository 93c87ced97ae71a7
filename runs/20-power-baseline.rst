Run 20: power and cells of release 1.1
======================================

Release 1.1 (run 20, commit 2e5a235) draws 90.0 mW at TT on the sustained workload, as the
sign-off power check computed it. This record splits that figure by sign-off group and by unit,
and counts the cells of the final layout by kind, so that the next release can be tabulated the
same way and compared with it. Nothing was rebuilt or signed off again: every figure below is
read from run 20's build folder (build/flow/6_final.odb, build/signoff/full/report.json and
build/signoff/full/power/instances.tsv, which holds each instance's internal, switching and
leakage power at TT with the workload's activity and the TT extraction).

Commands
--------

Run these from the checkout, with the build folder of the run as build/. The unit list takes
about a minute and the cell count about 15 s.

.. code-block:: sh

   mkdir -p build/baseline
   INPUT_DB=build/flow/6_final.odb OUTPUT=build/baseline/final.units UNIT_LIST=build/baseline/final.unit_list \
     nice -n 5 openroad -no_init -no_splash -exit -threads 2 scripts/unit_list.tcl
   python3 scripts/power_breakdown.py build/signoff/full/power/instances.tsv \
     build/signoff/full/report.json build/baseline/final.unit_list
   make cell-count DB=build/flow/6_final.odb

scripts/unit_list.tcl sources scripts/unit_map.tcl, so every instance gets its unit by exactly
the rules of the unit picture, and writes the instance names that the unit map leaves out.
scripts/power_breakdown.py exits with an error on a missing file, a line it cannot parse, an
instance of the layout without a power figure, or a group sum more than 0.1 mW from
report.json. On a copy of instances.tsv cut off after 5 MB it stopped with ``instances.tsv:43868:
5 fields instead of 6``.

Power by group
--------------

The groups are those of report.json. The clock network is the clock gates and the tree's
buffers (clkbuf, clkload, delaybuf, cts, and the tree stage's own clock_delay and clock_sram
buffers). In mW:

=======================  ========  =========  =======  ======  ========
group                    internal  switching  leakage  total   sign-off
=======================  ========  =========  =======  ======  ========
clock network               8.540      4.559    0.016  13.116    13.116
sequential                  8.196      1.254    0.029   9.478     9.478
combinational               7.714     10.870    0.104  18.688    18.688
macros                     23.676      0.010    1.031  48.717    48.717
  SRAM views (estimate)    23.676      0.010    1.031  24.717
  allowance, 8 x 3 mW                                  24.000
total                      48.126     16.693    1.180  90.000    90.000
sign-off                   48.126     16.693    1.180  90.000
=======================  ========  =========  =======  ======  ========

The macro group is the SRAM views' own power plus the specification's 3 mW per macro for IR
drop, which the sign-off adds on top: 48.7 mW = 8 x 3.09 + 24.0. The internal, switching and
leakage figures of report.json leave the allowance out. The SRAM figures are estimates from
typical-only views. Almost all of each SRAM's power is its clock pin's internal energy, 1.345 pJ
on each edge (2.959 mW at 1.1 GHz), which the view draws on every cycle whether or not the SRAM
is accessed, so it does not follow the workload. Leakage is 0.129 mW a macro.

==========================  ===============  ========  =========  =======  =====
SRAM (estimate)             view             internal  switching  leakage  total
==========================  ===============  ========  =========  =======  =====
u_egress.u_egress_ram       fakeram7_64x256     2.960      0.001    0.129  3.090
u_ingress.u_ingress_ram_hi  fakeram_256x128     2.959      0.000    0.129  3.088
u_ingress.u_ingress_ram_lo  fakeram_256x128     2.959      0.000    0.129  3.088
u_stack.u_defaults_ram      fakeram7_64x256     2.960      0.003    0.129  3.091
u_stack.u_stack_ram0        fakeram7_64x256     2.959      0.001    0.129  3.089
u_stack.u_stack_ram1        fakeram7_64x256     2.959      0.001    0.129  3.089
u_stack.u_stack_ram2        fakeram7_64x256     2.959      0.002    0.129  3.091
u_stack.u_stack_ram3        fakeram7_64x256     2.959      0.002    0.129  3.090
==========================  ===============  ========  =========  =======  =====

Power by unit
-------------

Units are those of scripts/unit_map.tcl: a cell with a hierarchical name belongs to its unit,
other logic to the unit of the first register whose input cone reaches it, or else of the
register or SRAM that drives it. Buffers without a hierarchical name that no such rule reaches
(hold, port and repair buffers) form the repair_buffers row, as in the unit map's own table, and
the clock_tree row is the tree builder's buffers. Clock gates belong to their units. The clock
net column is the part of a row in the sign-off's clock network. In mW:

=========================  =====  ========  =========  =======  ======  ======
unit                       cells  cells mW  clock net  leakage  SRAM    total
=========================  =====  ========  =========  =======  ======  ======
lane_0                     10470     5.172      0.142    0.006           5.172
lane_1                     10615     3.997      0.143    0.007           3.997
linear_layer               38087    12.719      0.446    0.067          12.719
round_sequencer             2854     1.051      0.000    0.004           1.051
round_constants                0     0.000      0.000    0.000           0.000
stack                       4493     0.175      0.027    0.008  15.451  15.625
context_sequencers          4140     0.515      0.007    0.006           0.515
ingress                     3709     1.028      0.000    0.006   6.176   7.204
egress                       751     0.068      0.005    0.001   3.090   3.158
config                      2516     0.326      0.000    0.004           0.326
clock_tree                  2766    12.023     12.023    0.014          12.023
repair_buffers             13391     4.206      0.322    0.026           4.206
other                         11     0.003      0.000    0.000           0.003
macro allowance, 8 x 3 mW                                               24.000
total                      93803    41.282     13.116    0.149  24.717  90.000
=========================  =====  ========  =========  =======  ======  ======

The round constants hold no register and no cell of the layout carries their name, so the unit
rules give their logic to the units that read it, and their row is empty. The 0.322 mW of clock
network in repair_buffers is the tree stage's 54 clock_delay and clock_sram buffers, whose names
unit_map.tcl does not count as clock tree. Lane 0 draws 1.2 mW more than lane 1 with about the
same cells.

Cells by kind
-------------

scripts/cell_count.tcl keeps its table and adds a second one that sorts the same 93,803 cells by
the kinds below, and fails when that table does not add up. Register clones are flops with
``$clone`` in the name (flow/clone.tcl and the clock-tree stage); flops are the rest. The clock
tree here includes the 133 delaybuf buffers and the tree stage's 54 clock_delay and clock_sram
buffers, which the first table counts as repair buffers.

===================  ======  ===================================================
kind                 cells   names or cells
===================  ======  ===================================================
logic                65,689  synthesized gates (``_N_``)
flops                 9,713  SDFH and DFF, originals
register clones         409  406 at placement, 3 in the clock-tree stage
clock gates             102  ICG, originals
clock gate clones       618  ICG with ``$clone``
clock tree            2,820  clkbuf, clkload, cts, delaybuf, clock_delay, clock_sram
repair buffers        8,575  other buffers and inverters
hold buffers          5,223  hold*
port buffers            638  input*, output*, scan_en_buffer, test_mode_buffer
tie cells                16  TIEHI, TIELO
total                93,803
===================  ======  ===================================================

Hold buffers
------------

The resizer names its hold buffers hold* and the flow repairs hold once, in the tree's repair
stage (flow/4_2_repair.tcl). The global-route stage repairs setup only, and the ECO stage adds
hold buffers only in its rerouting branch, which is off. All 5,223 are already in
4_2_repair.odb (hold13768 to hold18991) and none was added later, although the stage's log says
``Inserted 4300 hold buffers``. Before that repair the stage counted hold misses by endpoint
(build/flow/reports/hold_kinds.txt): 290 at scan inputs, 350 at SRAM inputs and 327
functional.

The added lines of scripts/cell_count.tcl trace each hold buffer forward through buffers and
inverters to the end points of its path and sort them by the same rules: a scan input (SI), an
SRAM input, or else register to register. Paths that start at an input port are counted apart.
A buffer whose end points are of more than one kind is listed by its mix.

==========================  =======  =====================================================
end points                  buffers  path
==========================  =======  =====================================================
scan                          1,724  chain neighbour's output to the next flop's SI
sram                          1,059  register to an SRAM input
register                        756  register to register
register, from port             603  input port to register
register and scan               153
register, scan and sram         114
register and sram               733  SRAM input and logic on the same net
scan, from port                  70  a chain's scan input port to its first flop
scan and sram                    11
total                         5,223
==========================  =======  =====================================================

Not counted or not checked
--------------------------

- The power groups are rebuilt from cell and instance names, not from the timer's clock
  network. They equal report.json to 0.001 mW in run 20; a clock cell with a new name in a later
  run would show as a mismatch, and the script then fails.
- The hold buffers are sorted by the netlist of the final layout, not by the timing of their
  paths. A buffer serving both an SRAM input and logic is not split between the two.
- Commit 2ab69c3, after the release, gates each SRAM's clock by its access. This baseline is
  from before it, with every SRAM clocked on every cycle.
