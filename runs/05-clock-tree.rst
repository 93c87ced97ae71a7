Run 05: clock tree and repair after it
======================================

The placed database of run 04 through clock-tree synthesis (SRAM clock pins set aside before
the tree and hung on the nearest register-tree leaf after it, clock wires estimated on M5), the
SDC read again with the clock tree marked built, then setup and hold repair with the slow and
fast Liberty loaded.

.. table::

   ====================================  ===========  ===========
   figure                                SS           FF
   ====================================  ===========  ===========
   setup WNS after the tree              -112.7 ps    146.4 ps
   hold WNS after the tree               -77.3 ps     -65.1 ps
   setup WNS after repair                -88.9 ps     151.9 ps
   setup TNS after repair                -52.9 ns     0
   hold WNS after repair                 -12.9 ps     -27.4 ps
   ====================================  ===========  ===========

Mean clock arrival at the registers is 396.8 ps for ``core_clk`` and 150.2 ps for ``hclk``.
The SRAMs' clock pins hang on leaves 6.9 to 72.5 um from their drivers (ST0 and ST1 the
farthest).

Cells after the repair, by scripts/cell_count.tcl (finding R8):

.. table::

   ===============  ========  ========
   kind             run 04    run 05
   ===============  ========  ========
   scan flops       10,156    10,156
   clock gates      102       102
   clock buffers    0         1,325
   hold buffers     0         13,278
   repair buffers   8,818     9,070
   logic            67,809    67,811
   placed cells     87,525    102,382
   ===============  ========  ========

The hold buffers (13,278, about 1.3 for every scan flop) are far more than the plan's estimate
of two to five for each of the 1,868 macro inputs and one for every four flops. Setup lost
59 ps from placement to the tree. Neither is closed: setup at SS misses by 88.9 ps and hold by
12.9 ps at SS and 27.4 ps at FF after one repair pass, so the clock tree's skew between gated
and free branches and the hold repair are the next work. Routing was not reached with a closed
tree.
