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

**The block is not signed off.** See Status for what is open.

## Targets and results

Figures from the layout of commit `22e0d35` (later commits change no design or flow file), in the sign-off runs recorded in runs/ (record r04 and signoff.csv).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup | 8.68 ns at slow_1p08V_125C, 0.26 ns uncertainty, 5% OCV | +0.851 ns slack (extracted) | sign-off slack |
| hold | slow and fast, 0.05 ns (core), 0.49 ns (link) | +0.083 ns slack at fast, both modes | sign-off slack |
| link clock | 61.44 MHz, asynchronous | timed, crossings bounded at 8.68 ns | sign-off crossings, constrained |
| report latency, 8 aligned carriers | at most 460,800 core cycles | 397,563 | bench, workload case |
| cells | about 32,000 placed | 60,969 synthesized, 72,229 placed; planned size corrected (plan, section Size and lane count) | runs/, record r01 |
| SRAM macros | 8 | 8 (3 x 256x32, 1 x 64x64, 4 x 512x64) | sign-off macros |
| outline | 3:2, 53% at the start | 2,492.48 x 1,664.30 um, 52.2% | floorplan check |
| keep-out | north-east, a fifth of the width | 498.5 um square, empty | floorplan check |
| layers | signals Metal1 to Metal5, nothing on TopMetal2 | no wire on TopMetal1 or TopMetal2, 0 router markers | sign-off routing |
| static IR drop | 3% per rail | 0.060% (0.72 mV) at the chip's strap crossings | sign-off ir |
| layer RC before routing | within 5% of the extracted block | within 2.1% | make correlation |
| stage setup margins | cover each stage's loss | covered at placement, clock tree, global route | make correlation |
| bench | every run passes | 11 of 11, and on both netlists from four starts (88 runs) | sign-off bench, gatesim |
| coverage | 90% lines and branches | 97.6% lines, 95.6% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 | sign-off mutants |
| scan | 8 chains, chain 7 on clk_link | 7 x 1,529 to 1,530 and 331 flops, shift simulation passes | make own-checks |
| power | (not a target) | 62.1 mW on the workload | sign-off power |

## Status

Closed: specification (the plan and the interface in doc/), design review
table, integration notes, reference model and model checks, RTL of every unit
(frozen), self-checking testbench, constraints by mode, technology set-up,
synthesis, floorplan, grid, scan, placement, clock tree, routing, GDS,
hand-off views, correlation tables, the project's own checks and CI.

Open:

- No single whole sign-off run has been made, so the block is not signed
  off. Every check passed in three runs on the same design (runs/, record
  r04); the gate-level simulations (88 runs, all passed) ran on the final
  netlist before the eight scan-output buffers were added.
- The bench's eleven runs take about 300 s against the sign-off's guide of
  40 s (signoff/pending, row bench_runtime).
- The requirement's 32,000 placed cells is not met: 72,229 are placed. The
  plan corrects the planned size (section Size and lane count).
- Four drawn mutants survive; the verification document's cases say why.

Items that fail sign-off are listed in signoff/pending with their figures.

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
Yosys, Verilator, KLayout, Python 3 with NumPy, and the synthesis, layout,
simulation and equivalence tools named in tools/README.rst. The IHP SG13G2
kit is read from `$PDK_ROOT`.

    bash .ci/run          # the test command: what CI runs
    make place            # synthesis, floorplan, grid, scan, placement
    make gds views        # clock tree, routing, ECO, GDS and hand-off views
    make signoff          # every stage, the sign-off run and the own checks
    python3 model/checks.py
    python3 model/gen_cases.py

build/ holds every result and is rebuilt from the committed files; a stage is
redone when its inputs' content changes.
