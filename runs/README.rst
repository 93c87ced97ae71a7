Runs
====

Each row is one run of the flow on the full design. Timing is setup and hold at the SS corner
with 5% OCV and 27 ps setup uncertainty (8 ps hold), in ps. Stage names are those of flow/.
Rows without a record decided nothing new.

.. table::

   ===  =====================  ============  ========  ==========  ========  ========  =====  ==========  =================================
   run  RTL                    stage         WNS       TNS         hold WNS  overflow  DRC    cell area   record
   ===  =====================  ============  ========  ==========  ========  ========  =====  ==========  =================================
   01   full-width matrix      place         -394.8    -812,372    19.6      n/a       n/a    14,126 um2  01-first-placement.rst
   02   half-width matrix      place         -345.9    -468,161    19.8      n/a       n/a    11,639 um2  02-half-width-matrix.rst
   03a  registered selects     place+repair  -13.5     -1,068      n/a       n/a       n/a    n/a         03-registered-writeback.rst
   03b  registered write-back  place+repair  -34.9     -2,337      17.8      n/a       n/a    11,963 um2  03-registered-writeback.rst
   04   registered selects     place+repair  -29.8     -4,831      19.8      n/a       n/a    11,880 um2  04-placement-with-repair.rst
   04b  scan controls held     place+repair  -40.9     -20,523     19.8      n/a       n/a    11,768 um2  04-placement-with-repair.rst
   05   registered selects     cts+repair    -88.9     -52,932     -27.4     n/a       n/a    13,048 um2  05-clock-tree.rst
   06   registered selects     global route  -156.8    -128,006    1.8       0         n/a    13,048 um2  06-global-route.rst
   07   registered selects     global route  -111.1    -95,910     -8.2      0         n/a    13,039 um2  07-first-routing-pass.rst
   08   logic depth (frozen)   place+repair  25.0      0           19.5      n/a       n/a    11,188 um2  08-logic-depth.rst
   09   logic depth (frozen)   cts+repair    8.6       0           -19.6     n/a       n/a    12,245 um2  09-frozen-rtl-clock-tree.rst
   09b  logic depth (frozen)   global route  -289.3    -171,539    -106.8    0         n/a    12,245 um2  09-frozen-rtl-clock-tree.rst
   10   logic depth (frozen)   cts+repair    6.4       0           11.1      n/a       n/a    12,461 um2  10-first-routed-layout.rst
   10b  logic depth (frozen)   global route  -347.5    -83,268     3.9       41        n/a    n/a         10-first-routed-layout.rst
   10c  logic depth (frozen)   final         -327.5    -76,007     -12.1     n/a       36963  n/a         10-first-routed-layout.rst
   11   logic depth (frozen)   place+repair  -3.9      -8          9.7       n/a       n/a    n/a         11-clock-gate-cloning.rst
   11b  logic depth (frozen)   cts+repair    -25.9     -552        -0.4      n/a       n/a    12,656 um2  11-clock-gate-cloning.rst
   11c  logic depth (frozen)   global route  -226.8    -186,704    -17.9     69        n/a    n/a         11-clock-gate-cloning.rst
   12   logic depth (frozen)   place+repair  -10.0     -77         9.0       n/a       n/a    n/a         12-stack-sram-orientation.rst
   12b  logic depth (frozen)   cts+repair    -25.1     -290        15.0      n/a       n/a    n/a         12-stack-sram-orientation.rst
   12c  logic depth (frozen)   global route  -37.5     -2,972      6.7       0         n/a    n/a         12-stack-sram-orientation.rst
   12d  logic depth (frozen)   detail route  -84.4     -2,447      -1.1      n/a       0      n/a         12-stack-sram-orientation.rst
   12e  logic depth (frozen)   eco (Vt)      -28.9     -524        -1.1      n/a       0      n/a         12-stack-sram-orientation.rst
   12f  logic depth (frozen)   final         -28.9     -524        -0.1      n/a       0      12,594 um2  12-stack-sram-orientation.rst
   13   logic depth (frozen)   place+repair  -10.0     -77         9.0       n/a       n/a    n/a         13-current-flow-global-route.rst
   13b  logic depth (frozen)   cts+repair    -23.6     -249        14.8      n/a       n/a    n/a         13-current-flow-global-route.rst
   13c  logic depth (frozen)   global route  -36.9     -2,622      10.8      0         n/a    n/a         13-current-flow-global-route.rst
   14   logic depth (frozen)   place+repair  -10.0     -77         9.0       n/a       n/a    n/a         14-release.rst
   14b  logic depth (frozen)   cts+repair    -14.8     -146        14.9      n/a       n/a    n/a         14-release.rst
   14c  logic depth (frozen)   global route  -34.5     -2,863      7.9       0         n/a    n/a         14-release.rst
   14d  logic depth (frozen)   detail route  -45.0     -4,704      3.1       n/a       0      n/a         14-release.rst
   14e  logic depth (frozen)   eco (Vt)      -23.5     -109        3.1       n/a       0      n/a         14-release.rst
   14f  logic depth (frozen)   final         -23.5     -109        3.3       n/a       0      12,636 um2  14-release.rst
   15   logic depth (frozen)   eco (route)   2.2       0           5.4       n/a       35     n/a         15-eco-reroute.rst
   16   logic depth (frozen)   eco (route)   2.2       0           5.4       n/a       36     n/a         15-eco-reroute.rst
   17   logic depth (frozen)   eco (route)   -32.6     -261        4.4       n/a       0      n/a         17-full-reroute-eco.rst
   17b  logic depth (frozen)   final         -32.6     -261        4.4       n/a       0      12,649 um2  17-full-reroute-eco.rst
   18   logic depth (frozen)   cts+repair    -14.8     -146        14.9      n/a       n/a    n/a         18-global-route-repairs.rst
   18b  logic depth (frozen)   global route  -33.8     -2,929      7.2       0         n/a    n/a         18-global-route-repairs.rst
   18c  logic depth (frozen)   detail route  -62.3     -5,143      -12.3     n/a       0      n/a         18-global-route-repairs.rst
   18d  logic depth (frozen)   eco (Vt)      -24.1     -233        -12.3     n/a       0      n/a         18-global-route-repairs.rst
   18e  logic depth (frozen)   final         -24.1     -233        -12.3     n/a       0      12,634 um2  18-global-route-repairs.rst
   19   logic depth (frozen)   eco (Vt)      1.3       0           2.3       n/a       0      n/a         19-eco-swaps.rst
   19b  logic depth (frozen)   final         1.3       0           2.3       n/a       0      12,634 um2  19-eco-swaps.rst
   20   logic depth (frozen)   cts+repair    -14.8     -146        14.9      n/a       n/a    n/a         20-release.rst
   20b  logic depth (frozen)   global route  -33.8     -2,929      7.2       0         n/a    n/a         20-release.rst
   20c  logic depth (frozen)   detail route  -56.3     -4,492      -11.7     n/a       0      n/a         20-release.rst
   20d  logic depth (frozen)   eco (Vt)      2.1       0           3.9       n/a       0      n/a         20-release.rst
   20e  logic depth (frozen)   final         2.1       0           3.9       n/a       0      12,635 um2  20-release.rst
   21   SRAM clock gates       place         -8.0      -29         9.5       n/a       n/a    n/a         21-sram-clock-gates.rst
   21b  SRAM clock gates       cts+repair    -28.8     -568        14.8      n/a       n/a    n/a         21-sram-clock-gates.rst
   21c  SRAM clock gates       global route  -397.5    -127,896    -17.1     7         n/a    n/a         21-sram-clock-gates.rst
   21d  SRAM clock gates       detail route  -99.0     -31,971     -32.2     n/a       0      n/a         21-sram-clock-gates.rst
   21e  SRAM clock gates       final, pre-   -99.0     -31,971     -32.2     n/a       0      12,638 um2  21-sram-clock-gates.rst
                               ECO
   21G  SRAM clock gates       global route  -82.0     -22,286     -79.5     0         n/a    n/a         21-flow-trials.rst
   22   SRAM clock gates       place         -27.3     -225        8.9       n/a       n/a    n/a         22-release-candidate.rst
   22b  SRAM clock gates       cts+repair    -55.4     -2,702      9.5       n/a       n/a    n/a         22-release-candidate.rst
   22c  SRAM clock gates       global route  -22.9     -801        -10.3     0         n/a    n/a         22-release-candidate.rst
   22d  SRAM clock gates       detail route  -36.7     -1,229      -5.2      n/a       0      n/a         22-release-candidate.rst
   22e  SRAM clock gates       eco (Vt)      5.2       0           5.1       n/a       0      n/a         22-release-candidate.rst
   22f  SRAM clock gates       final         5.2       0           5.1       n/a       0      12,793 um2  22-release-candidate.rst
   22k  SRAM clock gates       cts+repair    -54.7     -1,454      -1.5      n/a       n/a    n/a         22-flow-trials.rst
   23   SRAM clock gates       global route  -20.5     -172        n/a       0         n/a    n/a         23-release.rst
   23b  SRAM clock gates       detail route  -35.4     -1,373      -7.3      n/a       0      n/a         23-release.rst
   23c  SRAM clock gates       final         2.2       0           5.1       n/a       0      12,850 um2  23-release.rst
   24   handshake mend         place         -56.2     -124        10.4      n/a       n/a    n/a         24-handshake-mend.rst
   24b  handshake mend         cts+repair    -111.7    -5,967      25.3      n/a       n/a    n/a         24-handshake-mend.rst
   24c  handshake mend         global route  -62.5     -3,843      n/a       0         n/a    n/a         24-handshake-mend.rst
   24d  handshake mend         detail route  -77.7     -4,977      -11.2     n/a       0      n/a         24-handshake-mend.rst
   24e  handshake mend         eco (Vt)      -49.2     -996        5.0       n/a       0      n/a         24-handshake-mend.rst
   24f  handshake mend         final         -49.2     -996        -6.2      n/a       0      12,745 um2  24-handshake-mend.rst
   26b  delay-buffer pick      cts+repair    -82.6     -3,949      25.3      n/a       n/a    n/a         26-delay-buffer-pick.rst
   26c  delay-buffer pick      global route  -28.0     -617        n/a       0         n/a    n/a         26-delay-buffer-pick.rst
   26d  delay-buffer pick      detail route  -33.1     -573        -9.8      n/a       0      n/a         26-delay-buffer-pick.rst
   26e  delay-buffer pick      eco (Vt)      0.4       0           3.7       n/a       0      n/a         26-delay-buffer-pick.rst
   26f  delay-buffer pick      final         0.4       0           -2.0      n/a       0      12,740 um2  26-delay-buffer-pick.rst
   27a  port hold              port hold     0.4       0           3.7       n/a       0      n/a         27-port-hold.rst
   27b  port hold              final         0.4       0           5.0       n/a       0      n/a         27-port-hold.rst
   29   main, empty folder     place         -56.2     -124        10.4      n/a       n/a    n/a         29-main-layout.rst
   29b  main, empty folder     cts+repair    -82.6     -3,949      25.3      n/a       n/a    n/a         29-main-layout.rst
   29c  main, empty folder     global route  -28.0     -617        n/a       0         n/a    n/a         29-main-layout.rst
   29d  main, empty folder     port hold     0.4       0           3.7       n/a       0      n/a         29-main-layout.rst
   29e  main, empty folder     final         0.4       0           5.0       n/a       0      12,740 um2  29-main-layout.rst
   30A  lane copy              place         -4.9      -10         n/a       n/a       n/a    n/a         30-lane-balance.rst
   30B  lane copy, zero test   place         -9.6      -49         n/a       n/a       n/a    n/a         30-lane-balance.rst
   30   lane copy, zero test   place         -19.5     -399        9.6       n/a       n/a    n/a         30-lane-balance.rst
   30b  lane copy, zero test   cts+repair    -47.9     -2,121      4.4       n/a       n/a    n/a         30-lane-balance.rst
   31   lane copy, empty       place         -19.5     -399        9.6       n/a       n/a    n/a         30-lane-balance.rst
   31b  lane copy, empty       cts+repair    -47.9     -2,121      4.4       n/a       n/a    n/a         30-lane-balance.rst
   31c  lane copy, empty       global route  -22.1     -125        2.6       0         n/a    n/a         30-lane-balance.rst
   31d  lane copy, empty       detail route  -33.6     -743        -13.2     n/a       0      n/a         30-lane-balance.rst
   31e  lane copy, empty       eco (Vt)      0.7       0           3.4       n/a       0      n/a         30-lane-balance.rst
   31f  lane copy, empty       final         0.7       0           -27.9     n/a       0      12,802 um2  30-lane-balance.rst
   ===  =====================  ============  ========  ==========  ========  ========  =====  ==========  =================================

Run 07 went on into detailed routing, which was stopped before it converged. Runs 08 to 11
carry the frozen RTL, and run 10 is the first to reach GDS, after one detailed-routing pass.
Run 11 starts from an empty build folder with cloned clock gates, the register names kept
through synthesis and the new power grid, and stops at global routing. Run 12 is run 11's flow
with every stack SRAM facing east, which cleared the global-route overflow, and the first run
whose detailed routing converged (row 12d, extracted) and whose ECO stage ran (row 12e, Vt swaps
on the extracted routed wires). Run 13 is the flow at commit fd493c2 from an empty build folder,
stopped at global routing. Run 14 is release 1.0, commit abade71 from an empty build folder
through ``make signoff`` and sign-off; its final row is the sign-off run's. Runs 15 and 16 run the ECO
stage's rerouting branch on run 14's route (commits 76b1c35 and 9ba79fa); their timing is the
resizer's estimate before the reroute, which counts no wire on the new nets, and their DRC
column the router's violations after the first and the second routing pass. Neither finished
the stage. Run 17 is commit 3310b10 on run 14's build folder: the ECO stage routes the whole die
again after its repairs; its eco row is after the second Vt swaps on the new route, and its
final row the sign-off run's. Run 18 is commit 716c132, the tie and slew repairs moved into the
flow, from run 14's tree (stage 4_1) with stages run by hand at four threads (six for detailed
routing). The global-route rows are before that stage's repairs. Run 19 is commit bf35c6c on
run 18's build folder (``make signoff`` ran the ECO stage and what follows): its ECO stage swaps
flip-flops, cells on hold paths and clock buffers between Vt flavours after the resizer's
swaps; both its rows give the hold figure at FF. Run 20 is release 1.1, ``make signoff`` from
an empty build folder with every stage on the files of commit 2e5a235 (a further slew round at
global route, and the ECO stage's swap rounds repeated as passes); its global-route row is before
that stage's repairs, its rows from detailed routing on give the hold figure at FF, and its final
row is the sign-off run's (SIGNOFF PASS).
Runs 30A and 30B are placement trials of lane 0's copy for its next-result output, with
``THREADS=4`` on commit a71ab73 with the change; 30B is commit cf385ea. Run 30 is ``make signoff
THREADS=8`` from an empty build folder on commit cf385ea; the machine was restarted during its
global-route stage, so it has no later row (runs/30-lane-balance.rst). Run 31 is ``make signoff
THREADS=8`` from an empty build folder on commit 131d18a (cf385ea's RTL and flow); its detailed
route and ECO rows give the hold figure at FF, and its final row is the sign-off run's, whose
hold figure is the worst of its corners, shift mode at TT (SIGNOFF FAIL on slack). Run 32 is ``make signoff THREADS=8``
on commit fd56ed3 in run 31's build folder, from the ECO stage on; its port hold stage's patch
route kept two shorts and the run was stopped, so it has no row.
Run 21 is ``make signoff`` from an empty build folder on commit 2ab69c3, the SRAM clock gates,
with commit d21ce83 pulled in before the tree stage; its ECO stage had not finished, and its last
row is the routed database with fill and extraction, read by a partial sign-off run (hold at
FF). Row 21G is trial G of runs/21-flow-trials.rst, lane regions with the clock gate moves, from
run 21's netlist, before the global route's repairs; the other trials are in that record.
Run 22 is ``make signoff THREADS=8 LANE_REGIONS=1 SRAM_CLOCK_DIRECT=1 WIRE_RC_SCALE="1.08 1.25"``
from an empty build folder on commit 88aff20, the candidate for release 1.2. Its placement and
tree rows use the scaled wire estimate, its global-route row is before that stage's repairs,
its rows from global routing on give the hold figure at FF, and its final row is the sign-off
run's (SIGNOFF FAIL on 7 slew pins). Row 22k is trial K2 of runs/22-flow-trials.rst, from
trial H's placement, with the hold figure at FF.
Run 23 is ``make signoff THREADS=8`` from an empty build folder with the flow options as
defaults and the scaled slew repair at global route (trial N of runs/23-flow-trials.rst), on
commit 9353c3c with the defaults set. Its global-route row is the end of that stage, after both
setup repairs and the slew repairs, its rows from detailed routing on give the hold figure at FF,
and its final row is the sign-off run's (SIGNOFF PASS). Its build folder was lost with its
machine, so its record gives the figures read while it ran.
Run 24 is ``make signoff THREADS=8`` from an empty build folder on commit c6c5db3, the mend of
the configuration handshake with the flow options as defaults. Its placement and tree rows use
the scaled wire estimate, its global-route row is the end of that stage, its rows from detailed
routing on give the hold figure at FF, and its final row is the sign-off run's (SIGNOFF FAIL on
setup and one hold endpoint).
Run 25 is a trial of the ECO stage's clock patch (``CLOCK_PATCH=1``) on run 24's routed
database, in a copy of run 24's build folder. Its stage did not end, since the patch's route kept
one short, so it has no row (runs/25-clock-patch.rst).
Run 26 is ``make signoff THREADS=8`` on commit 504accf in a copy of run 24's build folder, so
it ran again from the repair stage, with the delay-buffer pick on. Its rows are read as run 24's;
its final row is the sign-off run's (SIGNOFF OPEN: slack, one hold endpoint at FF).
Run 27 is ``make signoff THREADS=8`` on commit 28466a2 in a copy of run 26's build folder, so
it ran again from the ECO stage, which ended as run 26's; its first row is the port hold stage's
own extraction after the patch, with the hold figure at FF, and its final row is the sign-off
run's.
Run 28 is ``make signoff THREADS=8`` from an empty build folder on commit d85fb11; it equalled
run 26 through the ECO stage and was ended in the port hold stage, so it has no row
(runs/28-rebuild.rst). Run 29 is ``make signoff THREADS=8`` from an empty build folder on commit
24aa515, main's layout; its rows equal runs 24, 26 and 27 where they overlap, its port hold row
is that stage's own extraction after the patch with the hold figure at FF, and its final row is
the sign-off run's (SIGNOFF PASS).
Its final row has extracted parasitics. Runs 01 and 02 were timed before any timing repair, with ideal clocks. Run 03 added register
cloning and the placement stage's setup repair and leakage recovery. Runs 05 and 10 have propagated clocks
and give the worse hold figure of SS and FF.
