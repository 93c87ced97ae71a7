Run 13: the current flow from an empty build folder to global routing
======================================================================

Run 13 is commit fd493c2 on a fresh clone and an empty build folder, started as ``make signoff
THREADS=8 SIGNOFF_ARGS=--record``. It carries everything since run 12: the floorplan with every
stack SRAM facing east and the buffered enable nets of the cloned clock gates (commit dbba9af).
It was stopped when detailed routing began, because run 12's detailed routing (same floorplan)
was an hour and a half ahead and the machine holds one detailed router at a time (about 30 GB
each). Its figures show what the flow at this commit gives up to global routing, and that the
stages before the tree repeat run 12's to the figure.

Figures
-------

.. table::

   ==========================================  ===============  ===============
   figure, SS unless noted                     run 12           run 13
   ==========================================  ===============  ===============
   synthesized cells                           79,697           79,697
   placed cells                                84,503           84,503
   setup WNS after placement and recovery      -10.0 ps         -10.0 ps
   lane stage spread after placement           96.4 / 104.7 ps  96.4 / 104.7 ps
   clock gates after cloning                   720              720
   setup WNS after the tree                    -274.5 ps        -57.1 ps
   hold misses: scan / SRAM / functional       289 / 327 / 344  287 / 327 / 344
   hold buffers                                4,240            4,242
   setup WNS after the tree's repair           -25.1 ps         -23.6 ps
   hold WNS after the repair, SS / FF          33.7 / 15.0 ps   33.7 / 14.8 ps
   overflowed edges at global route            0                0
   setup WNS at global route                   -37.5 ps         -36.9 ps
   setup TNS at global route                   -3.0 ns          -2.6 ns
   setup WNS after the stage's repairs         -52.4 ps         -28.5 ps
   setup TNS after the stage's repairs         -2.3 ns          -0.87 ns
   hold WNS after the repairs, SS / FF         32.5 / 4.4 ps    30.4 / 6.9 ps
   global-route wire length                    1,143,460 um     1,143,913 um
   ==========================================  ===============  ===============

The stage times were 46 minutes from synthesis to the tree's repair and 42 minutes of global
routing with its repairs. Global routing used at most 48.8% of M2 and 40.0% of M3. With the
enable nets buffered at the tree stage, the worst setup after the tree is -57.1 ps instead of
-274.5 ps, and the global-route stage's repairs end at -28.5 ps instead of -52.4 ps.

What is open
------------

- Detailed routing, the ECO stage and sign-off were not run on this database. The release run
  from an empty build folder through sign-off is still to come.
- The lane stage spread after placement is the same as run 12's, so lane 1 is still over the
  100 ps limit after placement.
