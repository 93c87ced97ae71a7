Run 06: global route
====================

The repaired clock-tree database of run 05, globally routed on M2 to M7 (M1 carries no routing
resource here) with the signal layers limited to M7.

.. table::

   =====  =========  =========  =====  ========
   layer  resource   demand     usage  overflow
   =====  =========  =========  =====  ========
   M2     795,404    331,732    41.7%  0
   M3     1,064,491  388,413    36.5%  0
   M4     819,392    285,561    34.9%  0
   M5     913,296    187,193    20.5%  0
   M6     702,182    197,530    28.1%  0
   M7     749,828    65,757     8.8%   0
   total  5,044,593  1,456,186  28.9%  0
   =====  =========  =========  =====  ========

104,475 nets were routed, 1,011,063 um of wire, with no overflow on any layer.

.. table::

   ==============================  =========  ========
   figure                          SS         FF
   ==============================  =========  ========
   setup WNS after global route    -161.4 ps  165.2 ps
   setup TNS after global route    -133 ns    0
   hold WNS after global route     -24.8 ps   -45.9 ps
   setup WNS after repair          -156.8 ps  165.2 ps
   setup TNS after repair          -128 ns    0
   hold WNS after repair           30.3 ps    1.8 ps
   ==============================  =========  ========

The repair with global-route parasitics (about 31 minutes) closed hold at both corners but
moved setup at SS by only 4.6 ps.

With global-route parasitics, setup at SS is 72.5 ps worse than after the clock-tree repair of
run 05, so the wire estimate at placement was optimistic for the long paths across the core.
The routing has room (no layer above 42%), so the misses are timing, not congestion. The next
work is the clock tree's skew and the setup repair with routed parasitics before detailed
routing; detailed routing was started on this database to find the router's figures.
