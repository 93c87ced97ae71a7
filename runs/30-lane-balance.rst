Runs 30 to 32: lane 0's stage balance
=====================================

Lane 0's stage spread on run 29's layout was 212.8 ps against the specification's 100 ps
(230.7 ps after placement), and the lane stage check and the stage slack report failed on it.
Lane 1 met the target (53.2 ps) with the same lane RTL.

Cause
-----

Lane 0's next-result output (``result_next``, the value that its result register takes at the
next edge) also loads the linear layer's partial-round register ``u_linear_layer.partial_held``
across the die. The logic of stage 10, the cube's pick of the high sum and its subtraction of
p, therefore served two paths: the short one into the lane's result register and the long one
into the partial-round register. The placement stage's repairs kept that logic fast for the long
path, so stage 10 had 238.6 ps to spare at placement where stage 1 had 7.8 ps (run 29). Stage 9,
the fold of the top four bits, is short in both lanes; its cells were already the smallest RVT
cells after power recovery, at 158.7 ps to spare. Lane 1's result feeds no such path.

Mend
----

Commit cf385ea changes the lane RTL (``rtl/field_mul.sv``, ``rtl/sbox_lane.sv``,
``rtl/smu_top.sv``):

* Parameter ``FORWARD_COPY``, set for lane 0 only, adds a complement copy of the stage-9
  register that stage 10 reads (``gen_canonical.gen_forward.copy_n``, 42 bits), and lane 0 forms
  ``result_next`` from that copy with its own reduction. The result register keeps the original
  logic, which now has one load.
* The low part's test for zero moves from stage 10 into stage 9 in both lanes
  (``gen_canonical.low_nonzero_q``), so that stage 10 is shorter and stage 9 longer.

Synthesis gives 9,757 flops (9,715 before) and 79,991 cells (79,798 before). The latency stays
10 cycles. tests/lane runs the lane with and without the copy, and tests/perm builds lane 0 with
it; all unit tests pass, and ``make bench`` (lock, design, bench at 106.84 cycles a compression,
coverage and mutants) passed on the commit. The lane test failed on two mutants of the copy,
made outside the tree: a flipped borrow bit (3,821 operands failed) and a flipped zero test (288
failed).

Trials at placement
-------------------

Two trials ran ``make -C flow place THREADS=4`` on clones of commit a71ab73 with the change, and
``make lane-stages DB=build/flow/3_4_place.odb`` read them. Spreads at SS with ideal clocks, in
ps:

=====  ==================  =============  ======  =======  =======  ========  ======
trial  change              setup WNS/TNS  lane 0  stage 1  stage 9  stage 10  lane 1
=====  ==================  =============  ======  =======  =======  ========  ======
A      copy only           -4.9 / -9.5    116.3   26.0     142.3    58.6      65.3
B      copy and zero test  -9.6 / -49.4   62.9    27.0     90.0     62.0      55.3
=====  ==================  =============  ======  =======  =======  ========  ======

The lane columns are spreads; the stage columns are lane 0's slack to spare in each stage.

With the copy alone, stage 10 fell to 58.6 ps to spare and stage 9 became the fastest stage;
moving the zero test shifted about 50 ps from stage 10 into stage 9. Trial B is the commit. Its
tree and repair stage read -29.2 / -71.4 ps; its global route was stopped unfinished.

Run 30
------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of commit cf385ea with an
empty build folder. The machine was restarted during the global-route stage's slew repairs, which
ended every run, so run 30 has no final layout. Its figures as read from its log:

==================  ====================================================
stage               run 30
==================  ====================================================
place               -19.5 / -399.1, hold at SS +9.6; lane 0 75.6 ps
                    (stage 1 to stage 10 to spare: 7.6 to 83.2 ps), lane
                    1 41.9 ps; lane stage check passed
tree and repair     -47.9 / -2,121.2, hold at SS +4.4, at FF -26.2
                    (RSZ-0064 on scan enables of the ingress
                    dispatcher's previous_key)
global route        -21.4 / -161.6 after setup repair, hold at FF -14.8
==================  ====================================================

Run 31
------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of commit 131d18a (commit
cf385ea's flow and RTL, with the documents of the pending rows) with an empty build folder. Every
stage through the repair stage equalled run 30's figures. The flow took 11,598 s (3 h 13 min)
to the end of its last own check, on a machine about twice as fast as run 30's. At SS in func
mode, in ps, from the run's log:

==================  ====================================================
stage               run 31
==================  ====================================================
place               -19.5 / -399.1, hold at SS +9.6 (335 s)
tree and repair     -47.9 / -2,121.2, hold at SS +4.4, at FF -26.2
                    (1,250 s)
global route        -22.1 / -125.3, hold at SS +2.6, at FF -14.8
                    (2,123 s)
detailed route      -33.6 / -743.0, hold at SS -5.0, at FF -13.2; no
                    violation (3,883 s)
ECO                 +0.7 / 0, hold at SS +9.5, at FF +3.4 (257 s)
port hold           no patch: no path from an input port missed hold
final               +0.7 / 0, hold at SS +9.5, at FF +3.4
==================  ====================================================

The repair stage's hold repair stopped at -45.4 ps on ``u_ingress.previous_key[3][10]/SE``
after 40 buffers (RSZ-0064). The lane stage check on the repair stage's database
(``make lane-stages DB=build/flow/4_2_repair.odb``, ideal clocks) gave lane 0 46.3 ps and lane 1
53.6 ps.

The whole sign-off run ended SIGNOFF FAIL with 27 checks passed and one failed, slack: hold in
shift mode, from ``scan_en`` to the SE pins of 40 registers of the ingress dispatcher
(``previous_key`` and ``pending_key_q``), -26.4 ps at SS, -27.9 at TT and -26.3 at FF. The
worst endpoint's clock passes a leaf buffer of 64 ps at FF, against about 20 ps for each other buffer on its path, and arrives 59 ps
after the mean arrival to which the scan_en budget is referenced. Func mode met hold (+4.1 ps at
FF) and setup (+0.7 ps at SS). Every own check and both reports passed; the stage slack report
gave lane 0 69.4 ps (stage 1 at 5.8 ps to spare, stage 10 at 75.2) and lane 1 48.0 ps on the
final layout, and 75.6 and 41.9 ps after placement. The layout picture that the final stage drew
is runs/31-layout.png, the stage slack report is runs/31-stage-slack.txt, and runs/signoff.csv
holds the sign-off run's figures. A second whole sign-off run on the same layout, in the clone
at commit 20e319b with the smu:slack row in signoff/pending (``signoff run signoff/smu.toml -j 8
--out build/signoff/open``), ended SIGNOFF OPEN with 28 checks passed and slack open.

The port hold stage judged hold in func mode, where scan_en is held at 0 and its paths are not
timed, so it saw none of the 40. Commit fd56ed3 has the stage judge hold with scan_en free, as
the repair and ECO stages do for their hold repairs, and lets it put up to five buffers at an
endpoint. A dry run of the stage's selection and buffering on run 31's ECO database, without the
route, found 43 endpoints (worst -30.3 ps at SS) and brought all of them to the 5 ps margin,
without the new wires, with 158 buffers, two to five an endpoint; with three at most, 38 stayed
short.

Run 32
------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit fd56ed3 in run 31's build folder.
The stamps ran the ECO stage again, since it reads ``flow/patch.tcl``; its figures equalled run
31's. The port hold stage found the 43 endpoints of the dry run and put in 158 buffers. Its
patch route stopped once at DRT-1231 on ``u_linear_layer.third_rows[392]/SE``, a net that it
had not touched, and routed again with that net's wires off. The second and the third route each
left the same two shorts, one on M2 and one on M3, between the hold buffer nets
``eco_hold_net_7424803`` and ``eco_hold_net_13924868`` and the nets ``_073419_`` and
``net17558``, although the wires of all four came off before the third route. The run was
stopped during the fourth and last route, about 85 minutes after it started, so run 32 has no
final layout, no sign-off run and no row beyond the port hold stage's selection. The cause of
the shorts was not traced: the buffers are placed at their endpoints' pins, up to five in one
place, and legalized with every other cell held.
