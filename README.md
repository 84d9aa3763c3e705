# nprach_bank

The NPRACH detector bank of an NB-IoT guard-band radio unit. It takes a
10 MHz LTE uplink band at 15.36 Msps over a 32-bit I/Q link and finds
random-access preambles (formats 0 and 1) on up to eight carriers: a
32-channel polyphase channelizer, a carrier shifter with 4:1 decimation to
240 ksps, a hop extractor with a 64-point transform per symbol group and
differential products by hop distance, and a shared timing engine. Detections
leave as 32-bit words on a valid/ready stream. The block is one flat level on
IHP SG13G2 at 115.2 MHz with eight kit SRAMs.

![routed layout](runs/routed.png)

The routed layout (`make picture-routed`): history and coefficient macros on
the north edge, the four 512x64 strips facing one channel in the south-east,
the process-monitor keep-out at the north-east corner, Metal5 and TopMetal1
grid.

**Release 1.0, signed off.** Commit `5bf5e73`, rebuilt from a fresh clone with
an empty build folder: `make signoff` ends in SIGNOFF PASS (record r05), the
project's own checks and both measured results (layer RC, stage margins) are
inside their limits, and the sign-off with the release bars on the same build
ends in SIGNOFF PASS (record r07). See Status for what is open.

## Targets and results

Figures of release 1.0: the whole sign-off run r05 on commit `5bf5e73`,
rebuilt from a fresh clone with an empty build folder, and the release run r07
on the same build, which measured the same figures (runs/, records r05 and r07,
and runs/signoff.csv). Later commits change documents, records, the tools
notes and the project's own checks only.

| Target | Specification | Measured | Check |
|---|---|---|---|
| core clock, setup | 8.68 ns at slow_1p08V_125C, 0.26 ns uncertainty, 5% OCV | +0.991 ns slack (extracted) | sign-off slack |
| hold | slow and fast, 0.05 ns (core), 0.49 ns (link) | +0.074 ns (shift), +0.080 ns (func) slack at fast | sign-off slack |
| link clock | 61.44 MHz, asynchronous | timed, crossings bounded at 8.68 ns | sign-off crossings, constrained |
| report latency, 8 aligned carriers | at most 460,800 core cycles | 397,563 | sign-off bench, workload case |
| cells | about 32,000 placed | 60,961 synthesized, 71,606 (with fill and taps) placed; planned size corrected (plan, section Size and lane count) | sign-off size, placement |
| SRAM macros | 8 | 8 (3 x 256x32, 1 x 64x64, 4 x 512x64) | sign-off macros |
| outline | 3:2, 53% at the start, at most 4,148,300 um2 | 2,472.32 x 1,649.18 um (4,077,300 um2), 53.1% | sign-off goals, floorplan check |
| keep-out | north-east, a fifth of the width | 494.46 um square, empty | floorplan check |
| layers | signals Metal1 to Metal5, nothing on TopMetal2 | no signal wire above Metal5, 0 router markers | sign-off routing |
| DRC and LVS | clean | clean (main rules); the deck's extra rules without a verdict after five and a half hours (record r06, open) | sign-off drc, lvs |
| static IR drop | 3% per rail, shared with the chip | 0.078% (0.94 mV) on VSS, 0.070% on VDD, from the chip's strap crossings; the chip keeps 2.5% (integration notes) | sign-off ir |
| layer RC before routing | within 5% of the extracted block | within 2.2% (Metal1 to Metal4), 4.4% (Metal5 capacitance) | make correlation |
| stage setup margins | cover each stage's loss | covered at placement, clock tree, global route | make correlation |
| bench | every run passes | 12 of 12, and on both netlists from four starts (96 runs) | sign-off bench, gatesim |
| coverage | 90% lines and branches | 97.8% lines, 95.7% branches | sign-off coverage |
| mutants | the sign-off's bars: 26 of 30 (85%), 14 of 20 in control (70%) | 26 of 30, 15 of 20 | sign-off mutants |
| scan | 8 chains, chain 7 on clk_link | 7 x 1,529 to 1,530 and 331 flops, shift simulation passes | make own-checks |
| power | (not a target) | 63.0 mW on the workload | sign-off power |

## Status

Closed: specification (the plan and the interface in doc/), design review
table (R1 to R16, S1 to S5, F1 to F7), reference model and model checks, RTL
of every unit (frozen), self-checking testbench of twelve cases, constraints
by mode, technology set-up, synthesis, floorplan with the outline corrected
to 53%, grid, scan, placement, clock tree, routing, ECO, GDS, hand-off views
and the hand-off set (`make handoff`), the flow's reference manual
(doc/flow.rst), integration notes, correlation tables (runs/correlation.rst),
the project's own checks and CI, the whole sign-off run r05 and the release
run r07 (both SIGNOFF PASS).

Open:

- The deck's extra DRC rules, which the sign-off leaves out for a block over
  10,000 cells, ran on the final GDS for five and a half hours without a
  verdict (record r06).
- The bench's twelve runs take 276 to 466 s against the sign-off's guide of
  40 s (signoff/pending, row bench_runtime). Every case needs the 8 ms start
  time of an occasion, and most of the simulator's time goes to the 78 clock
  gates.
- The requirement's 32,000 placed cells is not met: 71,606 are placed (with
  fill and taps), 60,961 synthesized. The plan corrects the planned size
  (section Size and lane count).
- Four drawn and five control mutants survive, above the bars; each is
  explained in runs/r05_mutants.rst.
- In a two-state simulation from random power-up values, four of six seeds
  give power values one or two steps off, because the synchronized core
  reset can start asserted and never fall, so gated registers miss their
  asynchronous reset. Silicon and four-state simulation reset on the level;
  the testbench does not yet release and assert the resets once after
  power-up (verification document, section Testbench).
- The report stream's output paths are the worst setup paths (+0.991 ns):
  the read mux drives a long wire to the east-edge buffers.
- The abstract obstructs Metal1 to Metal5 over the whole die outside the
  keep-out, the edge pins included, and the bus bits are not in index order
  along the edges (integration notes).

Items that fail sign-off are listed in signoff/pending with their figures.

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
Yosys, Verilator, KLayout, Python 3 with NumPy, and the synthesis, layout,
simulation and equivalence tools named in tools/README.rst. The IHP SG13G2
kit is read from `$PDK_ROOT`.

    bash .ci/run                     # the test command: what CI runs
    make place                       # synthesis, floorplan, grid, scan, placement
    make gds views                   # clock tree, routing, ECO, GDS and views
    make handoff                     # the hand-off set in build/handoff (also plain make)
    make signoff SIGNOFF_FLAGS="-j 14"   # every stage, the whole sign-off run,
                                     # the own checks and the hand-off set
    python3 model/checks.py
    python3 model/gen_cases.py

build/ holds every result and is rebuilt from the committed files; a stage is
redone when its inputs' content changes. The flow is described in
doc/flow.rst, the block's use in a chip in doc/integration.rst.
