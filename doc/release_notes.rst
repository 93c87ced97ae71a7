BAGPIPE-SMU release notes
=========================

Main since release 1.1
----------------------

No release has been made since release 1.1. Main differs from it in three RTL changes, the SRAM
clock gates, the mend of the configuration handshake under a core reset (BAGPIPE-SMU design
review, G1 to G7, H1 and H2) and lane 0's copy of its last stage registers for its next-result
output (BAGPIPE-SMU specification, section S-box lane), and in the flow's defaults (README,
section Flow options). Main is not signed off. The last finished layout of its RTL is run 31,
from an empty build folder on commit 131d18a, whose flow is main's but for the port hold stage:
its whole sign-off run ended SIGNOFF FAIL on hold in shift mode, which stands in the pending
list, and every project check passed (run record Runs 30 to 32). No layout of main's commit has
been read to its end. Against release 1.1, target by target:

=========================  ==============  =====================  ===============
figure                     release 1.1     run 31                 release 1.2 aim
=========================  ==============  =====================  ===============
power at TT                90.0 mW         66.23 mW               72.0 mW
core_clk skew at SS        85.5 ps         71.6 ps                50 ps
setup at SS                +2.1 ps         +0.7 ps                +10 ps
hold at FF                 +3.9 ps         +4.1 ps func,          +5 ps
                                           -26.3 ps shift
worst slew at SS           319.3 ps        304.1 ps               300 ps
cells                      93,803          95,492                 93,803
cell area                  12,635 um2      12,802 um2             12,635 um2
lane stage spread          51.9, 84.6 ps   69.4, 48.0 ps          100 ps
handshake faults           carried         mended
=========================  ==============  =====================  ===============

Power fell because each SRAM wrapper gates its macro's clock with the chip enable. Lane 0's
stage spread meets the specification's 100 ps with its own copy for its next-result output;
on run 29, before that change, it was 212.8 ps. Hold in shift mode is missed (README, section
Status).

Release 1.1 carries both handshake faults. To build it, check out commit 2e5a235 and run
``make signoff THREADS=8``.

Release 1.1
-----------

Release 1.1 carries two faults of the configuration handshake under a core reset (BAGPIPE-SMU
design review, H1 and H2). A refused defaults access cut by a core reset can end with OKAY, and
a row write or ERROR_CLEAR taken as a core reset ends can end with ERROR and still be performed.
The integration notes, section Known limitations, give the use that avoids them.

Release 1.1 is commit 2e5a235, built by run 20 from a fresh clone and an empty build folder.
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran the flow from synthesis to GDS and the
hand-off views, the whole ``signoff run signoff/smu.toml``, the own checks, the two hand-off
reports and the manifest, in 3 hours 24 minutes. The clone started at commit 14e2caa, and three
commits reached it during the run, each before the first stage that reads what it changes, so
every stage ran the files of 2e5a235 (runs/20-release.rst). The sign-off run ended SIGNOFF PASS
with 28 checks passed and the pending list empty; its figures are runs/signoff.csv, committed as
6238fad. The release bars, ``signoff run signoff/smu.toml --release`` (``make release``), ran
on the same build folder with the checkout at 6238fad and ended SIGNOFF PASS with 29 checks
passed, record among them: every figure equalled runs/signoff.csv. The record of the run is runs/20-release.rst, with excerpts of its reports
in runs/20-excerpts.txt.

The RTL is release 1.0's. The flow changed between the releases in the tie-cell split after the
tree, the slew repairs at global route (scan controls freed, a round after the setup repair and
rounds on the rerouted wires) and the ECO stage's swaps between Vt flavours (flops, cells on hold
paths, clock buffers, slew drivers), commits 716c132, bf35c6c, db5401e and 8632582.

Figures
~~~~~~~

All from run 20, extracted parasitics, propagated clocks, func mode unless noted.

==========================================  ================================  ====================
figure                                      run 20                            limit
==========================================  ================================  ====================
setup slack at SS                           +2.1 ps                           >= 0
setup slack at TT and FF, both modes        met (143.6 and 206.2 ps, func)    >= 0
hold slack, every corner, both modes        met, worst 3.9 ps at FF           >= 0
slew                                        no pin over; worst 319.3 ps       320 ps
                                            at SS
capacitance                                 within the limits                 Liberty limits
routing                                     no router violation after nine    none
                                            iterations; routing check passed
drc                                         passed on the 89 of the die's     none
                                            442 windows that the check draws
lvs                                         passed (metal traced to cell      none
                                            pins; the kit has no LVS deck)
static IR drop                              2.00% on VDD, 1.56% on VSS        3% a rail
core_clk skew at SS                         85.5 ps (gated registers 85.5,    50 ps (project
                                            ungated 39.8)                     target)
lane stage spread                           51.9 and 84.6 ps                  100 ps
largest register fanout                     32                                32
SLVT share                                  5.3% (93,803 cells)               28%
cell area                                   12,635 um2                        no limit
power (signoff power check)                 90.0 mW                           no limit
throughput, sustained workload              106.84 cycles per compression     112
scan                                        16 chains shifted through, 331    every flop
                                            to 654 flops each
==========================================  ================================  ====================

Hand-off
~~~~~~~~

``make signoff`` wrote the views to build/views and, as its last step, build/manifest.sha1 over
the views and the reports. Run 20's checksums (the GDS, netlists, Liberty and SPEF differ from
release 1.0's; the LEF abstract and the constraint files are the same):

.. code-block:: text

   f552f42b5b375a9f40f34980d298fc4f67373512  views/smu_top.gds
   22e76c23c0d32de877c546583f0ad5de69cf78ad  views/smu_top.lef
   53c1d48156e12c3e86d7a8c6a06953a8b6f17c3c  views/smu_top.v
   e29e9879723779d1cedae2657cca45485f290e93  views/smu_top_ff.lib
   7894c2668bc60a054a21b3965b5ff5aa8044e187  views/smu_top_ff.spef
   813db6ef80148564491662707d19c098e892a6a2  views/smu_top_func.sdc
   5c003a15cafaaa356907938c0f7bd987a5deb128  views/smu_top_power.v
   f58d9bcd0f5e45f41a5ee0f4fa83b27be23e6d3c  views/smu_top_shift.sdc
   46cde20b9e75b394d72c8e6d5e6739f4f4c00c09  views/smu_top_ss.lib
   7894c2668bc60a054a21b3965b5ff5aa8044e187  views/smu_top_ss.spef
   9db02564ba4263d4ad4ba829d355eb58b7a97dd0  views/smu_top_tt.lib
   7894c2668bc60a054a21b3965b5ff5aa8044e187  views/smu_top_tt.spef
   67b2d8aa7376b6e8649618f4fc0f117e06f47f8a  views/smu_top_views.sdc
   907ad310f474f501988c9d732de6c317cbfccf05  flow/reports/stage_slack.txt
   be9ae0c6ddcf9f8f082091c71169d7411ef80873  flow/reports/cloning.txt
   57c0aecfbb3ccd32a8dd5f6e6bd823bae64d7967  flow/reports/clock_final.txt
   fd827f1fbc7c56da5928ea466536530af3f5a447  signoff/full/report.json

Open items
~~~~~~~~~~

- Setup at SS has 2.1 ps, hold at FF 3.9 ps and the worst slew at SS 0.7 ps to spare.
- core_clk skew at SS is 85.5 ps against the 50 ps that the project aims at. No limit of the
  specification's is missed by it; setup and hold are judged with it.
- The SRAM views are typical only, with a 10% derate, and the GDS holds the SRAMs as empty cells.
- The design has 93,803 cells against a plan of about 52,000.
- The further open items of the README, section Status, stand.

Release 1.0
-----------

Release 1.0 is commit abade71, built by run 14 from a fresh clone and an empty build folder.
``make signoff THREADS=8 SIGNOFF_ARGS="--record --release"`` ran the flow from synthesis to GDS
and the hand-off views, the own checks and the two hand-off reports, all passed; its sign-off
step stopped at once, because signoff refuses ``--record`` and ``--release`` in one run (SIGNOFF
ERROR). ``signoff run signoff/smu.toml -j 8 --record --out build/signoff/full`` then ran on the
same build folder and checkout, and after it the release bars, ``signoff run signoff/smu.toml
--release`` (``make release``), with the checkout moved to commit 5a91acf, which changes only the
pending list, the recorded figures and the Makefile; no flow input differs from abade71. The
record of the run is runs/14-release.rst, with excerpts of its reports in
runs/14-release-excerpts.txt.

The block is not signed off. The recorded run ended SIGNOFF FAIL because drc, lvs and routing
passed under pending rows that no longer applied (removed by commit 5a91acf); with them removed,
two checks stay open, slack and electrical. The release bars accept no open item, so the release
run ended SIGNOFF FAIL on those two, with 27 checks passed, record among them: every figure
equalled runs/signoff.csv.

Figures
~~~~~~~

All from run 14, extracted parasitics, propagated clocks, func mode unless noted.

==========================================  ================================  ====================
figure                                      run 14                            limit
==========================================  ================================  ====================
setup slack at SS                           -23.5 ps, 10 endpoints,           >= 0
                                            TNS -0.11 ns
setup slack at TT and FF, both modes        met                               >= 0
hold slack, every corner, both modes        met, worst 3.3 ps at FF           >= 0
                                            (``scan_in[3]``)
slew                                        129 pins over at SS, 91 at TT,    320 ps
                                            87 at FF, worst 0.76 ns
capacitance                                 within the limits                 Liberty limits
routing                                     no router violation after seven   none
                                            iterations; routing check passed
drc                                         passed on the 89 of the die's     none
                                            442 windows that the check draws
lvs                                         passed (metal traced to cell      none
                                            pins; the kit has no LVS deck)
static IR drop                              2.01% on VDD, 1.57% on VSS        3% a rail
core_clk skew at SS                         76.3 ps (gated registers 66.0,    50 ps (project
                                            ungated 44.2)                     target)
lane stage spread                           50.3 and 77.4 ps                  100 ps
largest register fanout                     32                                32
SLVT share                                  5.2% (93,796 cells)               28%
cell area                                   12,636 um2                        no limit
power (signoff power check)                 90.0 mW                           no limit
throughput, sustained workload              106.84 cycles per compression     112
scan                                        16 chains shifted through, 331    every flop
                                            to 654 flops each
==========================================  ================================  ====================

Hand-off
~~~~~~~~

``make signoff`` wrote the views to build/views with their checksums. Since release 1.0 its last
step, ``make manifest``, also writes build/manifest.sha1 over the views and the reports; on run 14
that command ran on its own after the recorded sign-off run. Run 14's checksums:

.. code-block:: text

   f1dc5bdcf28ecd26469df0d6fc11dd14e2a1ba3f  views/smu_top.gds
   22e76c23c0d32de877c546583f0ad5de69cf78ad  views/smu_top.lef
   14d7b0361953bf668b147f1d8c0a0a595d93933e  views/smu_top.v
   cac617e5542aea8965b8becbc497bccb5d4d0795  views/smu_top_ff.lib
   27533294081842b57502b8e35e9e58cfbd50295b  views/smu_top_ff.spef
   813db6ef80148564491662707d19c098e892a6a2  views/smu_top_func.sdc
   b85762e2cb383511b8944b769e01fc69892e95c0  views/smu_top_power.v
   f58d9bcd0f5e45f41a5ee0f4fa83b27be23e6d3c  views/smu_top_shift.sdc
   557dbc82dee64139370a6e494eea8e7c04ad2d7c  views/smu_top_ss.lib
   27533294081842b57502b8e35e9e58cfbd50295b  views/smu_top_ss.spef
   b81a5ab8dfc64d5fb76389e93e0bac304ddcf6a7  views/smu_top_tt.lib
   27533294081842b57502b8e35e9e58cfbd50295b  views/smu_top_tt.spef
   67b2d8aa7376b6e8649618f4fc0f117e06f47f8a  views/smu_top_views.sdc
   b70bfccc79be43860cfbbeaf936ff1e27b914a05  flow/reports/stage_slack.txt
   9ae006d7df9c091b6b6975fd665c738e8479a043  flow/reports/cloning.txt
   418e750c7159eafa9476eafd5fcdd77e59e96331  flow/reports/clock_final.txt
   f2508234051a7934741d2ef560560af19fd1dad3  signoff/full/report.json

Open items
~~~~~~~~~~

- Setup at SS misses by 23.5 ps on 10 endpoints, all from one copy of
  ``u_linear_layer.partial_held[1]`` into the operand registers of lane 0. The ECO stage makes
  threshold-voltage swaps only (353 in run 14). Its rerouting branch, which adds and resizes
  cells, reached 12 router violations on run 12's route and is off by default (ECO_REROUTE=1).
- 129 pins at SS are over the 320 ps slew limit, chiefly data inputs of lane and linear-layer
  registers and test-enable pins of cloned clock gates, on routed nets that no stage repairs yet.
- core_clk skew at SS is 76.3 ps against the 50 ps that the project aims at. No limit of the
  specification's is missed by it; setup and hold are judged with it.
- The SRAM views are typical only, with a 10% derate, and the GDS holds the SRAMs as empty cells.
- The design has 93,796 cells against a plan of about 52,000.
- The further open items of the README, section Status, stand.
