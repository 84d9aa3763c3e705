r13: workload power estimates, correlation and the flow ideas of release 1.2
============================================================================

What was run
------------

``make power-estimate POWER_DEF=<stage DEF>`` (flow/power_estimate.tcl with
flow/power_activity.py and flow/power_propagate.py): the workload case on the
RTL writes SAIF, every flip-flop, clock gate and SRAM output takes its
register's activity, combinational outputs follow by a zero-delay two-cycle
model of each cell's function, and OpenROAD's power report at the typical
corner adds it up with the layout's parasitics, estimated from placement or
global routes. Before the tree stage the clock tree is modelled at 8.65 fJ
per sink clock edge, fitted on release 1.1's sign-off. Each estimate takes
about 4 minutes after the 2-minute workload run on the RTL. The sign-off's
own power check simulates the routed netlist on the same workload, which
takes 34 minutes for release 1.2.

Correlation on release 1.1
--------------------------

Layout: release 1.1's commit 6e1a342 rebuilt from scratch (``make
abstract-compare`` builds it in build/reference/ with 4 threads), with the
estimator's own commit e758a1d, whose RTL is 1.1's. The estimates equal those
quoted in that commit's message, which were made on the release build of
record r10. Sign-off: 62.06 mW (record r10).

=========================================  ===========  ==========
Layout                                     Estimate mW  Difference
=========================================  ===========  ==========
6_detail_place (tree modelled)             63.79        +2.8%
8_cts (tree built)                         61.60        -0.7%
9_shift_hold                               61.64        -0.7%
final, parasitics estimated                61.65        -0.7%
=========================================  ===========  ==========

At the tree stage the clock tree reads 8.93 mW against the sign-off's 11.72
and the combinational logic 10.87 against 8.67, so the total agrees by
errors that cancel. The combinational figure is high because the
zero-delay model takes a cell's inputs as independent.

Correlation on release 1.2
--------------------------

Layout: the build of commit 2bcf3ac (8 threads) before the clock tree of
5c755d7. Sign-off: ``signoff run ... --only
power,ir,structure,placement,clocks,electrical,slack`` on its final.def,
32.15 mW (power passed; clocks failed on clock-pin slew, which 5c755d7
mends).

=========================================  ===========  ==========
Layout                                     Estimate mW  Difference
=========================================  ===========  ==========
6_detail_place (tree modelled)             32.26        +0.3%
9_shift_hold                               33.47        +4.1%
final, parasitics estimated                33.87        +5.4%
=========================================  ===========  ==========

On 1.2 the estimate is 4 to 5% high once the tree is built. The gated tree
carries less of the total, so the combinational model's excess no longer
cancels against a low clock tree. The estimate ranks layouts of one RTL; the
figures quoted as release 1.2's power are the sign-off's.

Ideas judged on the estimate
----------------------------

Each line is a full flow from synthesis to the shift-hold stage with 4
threads in a build of its own, estimated on 9_shift_hold.def; the flow
settings of each line include those above it.

=====================================================  ===========  ===============================
Idea                                                   Estimate mW  Result
=====================================================  ===========  ===============================
1.1 RTL and flow (rebuild of 6e1a342)                  61.64        reference
1.1 with cells recovered on slack at placement and      61.65        taken back at both stages
at the tree (repair_timing -recover_power 100 at the                 (RSZ-9930: no area saved)
stage margin)
1.2 RTL (191 gates, spare cells), 1.1 flow settings     33.53        -28.1 mW; 8 threads
+ cells recovered on slack at placement and tree       33.11        -0.43 mW; 825 cells resized at
                                                                    placement (783 down), setup
                                                                    WNS after the tree 0.83 ns
+ clock-pin slew at most 0.20 ns at the slow corner    33.20        +0.09 mW; clock-pin slew 101 ps
                                                                    at typical (sign-off clocks
                                                                    passes; 156 ps before)
+ tree below the root from drive 4 and 8 only          32.95        -0.25 mW; 2,276 tree cells,
                                                                    12.36 pF, skew 0.21 ns
                                                                    (2,058, 12.84 pF, 0.16 ns)
=====================================================  ===========  ===============================

The line of the 1.2 RTL with 1.1's flow settings was run with 8 threads, the
others with 4. The first two 1.2 lines were made before the channel between
the strip rows was frozen at 1.1's height (their floorplan took 442.26 um
instead of 464.94 um, which moved the report pins), so the third line differs
from the second also by the floorplan. All four
1.2 ideas are in the flow of release 1.2. Recovery on slack saves little
because the gated design's power sits in flip-flops, SRAMs and the tree, not
in oversized logic; the stage margins of the flow manual stay as they were.

Cells recovered on release 1.1's layout were taken back by the tool at both
stages, so the recovery was not applied to 1.1.
