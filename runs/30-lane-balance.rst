Runs 30 and 31: lane 0's stage balance
======================================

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
