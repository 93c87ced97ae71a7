Run 02: placement with the half-width matrix
============================================

The same flow as run 01, on the RTL with the half-width linear layer.

.. table::

   ======================  ===========  ===========
   figure                  run 01       run 02
   ======================  ===========  ===========
   synthesized cells       99,861       81,426
   placed cells            121,432      93,933
   cell area               14,126 um2   11,639 um2
   utilization             58.0%        56.6%
   setup WNS at SS         -394.8 ps    -345.9 ps
   setup TNS at SS         -812 ns      -468 ns
   hold WNS at SS          19.6 ps      19.8 ps
   ======================  ===========  ===========

Timing was again taken with ideal clocks and before timing repair. The worst path now starts
at the round sequencer's pass registers (``u_round_sequencer.pass``): a decode drives a buffer
tree of about 70 loads (300 ps) and then the operand and state-write arithmetic of the linear
layer, 1,192 ps of arrival against 847 ps required. The same start points reach all 1,984
state registers. The lane's sixth stage (partial products of the cube) misses by 64 ps, and
the spread of the lane stages' worst slack is 280 ps against the 100 ps limit.

Fix that followed: the selects are decoded a cycle early into registered, duplicated selects
in the round sequencer, and the placement stage gains timing repair followed by power
recovery on paths with positive slack.
