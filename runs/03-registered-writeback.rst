Run 03: registered matrix write-back, tried and set aside
=========================================================

Two changes were tried against the placed engine paths that run 02 left: a synthesis delay
target of 600 ps for ABC, and a register between the matrix result and the state write of
every element but element 0.

The delay target had no effect. The synthesis log shows ``abc ... -D 600``, but the flow's
ABC scripts (``abc_area.script`` and ``abc_speed.script``) contain no ``{D}`` placeholder, so
the value is never used; the linear layer mapped with and without it gave identical netlists
(44,663 cells). The 37-bit adds of the matrix come out as ripple chains because ABC's area
recovery slows every cone to the depth of the deepest cone in the flat design.

Both flows below include cloning, scan stitching and the placement stage's timing repair.

.. table::

   ===============================  ==================  ====================
   figure                           committed RTL       registered write-back
   ===============================  ==================  ====================
   synthesized cells                81,700              84,729
   placed cells                     87,743              90,048
   setup WNS at SS before repair    -220.6 ps           -197.0 ps
   setup TNS at SS before repair    -248 ns             -49 ns
   setup WNS at SS after repair     -13.5 ps            -34.9 ps
   setup TNS at SS after repair     -1.07 ns            -2.34 ns
   ===============================  ==================  ====================

The write-back register cut the total negative slack before repair by 80%, but after repair
the committed RTL is 21 ps better in WNS, half in TNS, and 3,000 cells smaller. The
write-back change was therefore not taken. The remaining failing groups after repair are the
round sequencer's forward flags into the lane issue (about 800 ps of logic through pending,
candidate, grant and the operand select) and the rippled 37-bit add in the third matrix stage.
Not checked here: the full-chip testbench on the write-back variant.
