Run 22 trials: clock gate roots and a region for the partial-round sum
=======================================================================

Two flow changes were tried beside run 22 (runs/22-release-candidate.rst) and judged after the
tree's repair (stage 4_2) with the placement estimate, at SS in func mode, in ps. Each trial ran the project's stages by hand
at four or six threads in a build folder of its own.

Causes
------

- On trial H's placement (runs/21-flow-trials.rst) the worst setup path after global routing
  starts at a partial-round register (``u_linear_layer.partial_held``) and ends at lane 0's
  operand register or element 0 of a state context. Its launch clock arrives 103 ps after its
  capture clock, about its slack of -103.1 ps, and 35 gates of the partial-round sum lie
  in the south-west corner under the ingress SRAMs, 100 um from the operand registers.
- The tree builder gives every clock gate a root buffer over its leaf buffers, two of them for
  most gates. After the tree on trial H's placement, 697 of the 727 gates add 70 to 85 ps from
  their clock pin to their registers. The gates' clock pins themselves spread from 284 to 414 ps,
  and the registers from 357.6 to 442.3 ps (10th to 90th percentile 383.0 to 411.3 ps).

Trials
------

===== ========================================= =========== ================ ==================
trial change                                    from        3_4 place        4_2 repair
===== ========================================= =========== ================ ==================
H     lane regions (runs/21-flow-trials.rst)    21: 3_4     (G's)            -64.7 / -2,054
K     root buffer taken out of every late gate  H: 3_4      (H's)            stopped after 4_1
K2    root buffer taken out of late gates with  H: 3_4      (H's)            -54.7 / -1,454
      two leaf buffers (``CLOCK_GATE_TRIM=1``)
22    run 22's options                          2_6         -27.3 / -225     -55.4 / -2,702
L     run 22's options and a region for the     22: 2_6     -79.2 / -16,505  stopped
      partial-round registers
===== ========================================= =========== ================ ==================

Figures are WNS / TNS.

Clock gate roots
~~~~~~~~~~~~~~~~

Trial K took the root buffer out below each of the 350 gates whose registers clocked more than
12 ps after the median ungated register. Setup after the tree improved from -84.6 to -72.9 ps,
but gates over four leaf buffers became up to 18 ps later, since an ICGx1 then drives four
BUFx12 inputs and their wires, and the latest register moved from 442.3 to 455.1 ps. Trial K2
takes the root buffer out only over two leaf buffers (337 gates, commit f6b3b9c). After the
tree its registers span 357.6 to 442.3 ps as before, with the 90th percentile at 406.8 ps
instead of 411.5 ps. After the repair setup is 10 ps better than trial H's and TNS 30% better,
and the tree has 337 clock buffers fewer. Hold at FF after the repair is -1.5 ps against trial
H's +12.2 ps. The option stays off until a full run has signed off
with it. The register skew is unchanged, because the latest registers belong to gates over four
leaf buffers and to gates whose own clock pins are late.

Partial-round region
~~~~~~~~~~~~~~~~~~~~

Trial L held the partial-round registers, lane 0's operand registers, element 0's registers of
every context and the logic whose loads all lie among them (1,721 cells) in a region west of
lane 0 ({105 78 130 112}) during global placement. After placement's repair setup was -79.2 ps
against run 22's -27.3 ps, with TNS 70 times worse, since the sum also reaches the other fifteen
elements. The trial was stopped there and the change was not committed.
