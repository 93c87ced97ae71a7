Run 28: run 27's commit laid out again from an empty build folder
==================================================================

Run 27's build folder was lost with its machine before its second sign-off run was read. Run 28
lays out the same flow and RTL again, on a fresh clone of commit d85fb11 with an empty build
folder, on a new machine of the same kind:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_ARGS=--record

Its figures so far equal those of runs 24 and 26 at every digit that their records give, stage
by stage, so the flow repeats
exactly at a fixed thread count from synthesis on (in ps at SS in func mode, WNS / TNS):

==================  ======================  ======================
stage               earlier run             run 28
==================  ======================  ======================
place               -56.2 / -124 (24)       -56.2 / -123.5
tree and repair     -82.6 / -3,949.3 (26)   -82.6 / -3,949.3
global route        -28.0 / -617.4 (26)     -28.0 / -617.4
extracted           -33.1 / -572.5,         -33.1 / -572.5,
                    hold -9.8 (26)          hold -9.8
ECO, in its log     -771.3, hold +3.7 (26)  -771.3, hold +3.7
==================  ======================  ======================

Stage times on this machine, in seconds as each stage's log gives them: global placement 1,040,
placement 1,468, clock tree 393, repair 1,226, global route 4,687, detailed route 8,664
(no violation left, as in run 26), ECO 533. The machine is slower than
run 26's, whose stages from the repair stage to the views took 8,137 s in all; here the repair
and global route stages alone took 5,913 s. The ECO stage made run 26's swaps (15 flops faster
for setup, 44 cells slower for hold, one clock buffer) and ended with run 26's drifted figures.

The port hold stage started 5 h 13 min after synthesis. Its fresh view equalled run 27's
(setup at SS +0.4 ps, hold at SS +4.4 ps and at FF -5.8 ps, ``scan_in[3]`` to
``partial_held[0]/SI`` at -5.83 ps and ``scan_in[6]`` to ``partial_held[16]/SI`` at +3.72 ps),
and it put in the same two RVT buffers (+4.6 and +16.0 ps without their wires). It was ended
in the patch's route by the end of a working window, so run 28 has no final layout and no
sign-off run. At this pace a layout from an empty build folder and its sign-off take about
7 h 30 min on this machine. Its saved databases up to the ECO stage let a later run go on from
the port hold stage, where the stamps match.
