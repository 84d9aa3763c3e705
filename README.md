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

The routed layout of release 1.2 (`make picture-routed` on its release build): history and
coefficient macros in a row at the north-west corner beside the channelizer,
the filter-state macro west of the keep-out, the four 512x64 strips facing one
channel in the south-east, the process-monitor keep-out at the north-east
corner, Metal5 and TopMetal1 grid.

**Release 1.1, signed off.** A fresh clone of commit `4d997f7` with an empty
build folder was built by `make signoff SIGNOFF_FLAGS="-j 14 --release"`
(record r08); after the sign-off record was renewed on that build (commit
`5851e0b`, record r09), the same call on the same build ended in SIGNOFF PASS
with the release bars, the project's own checks, both measured results
(layer RC, stage margins) and the views check of the hand-off set (record
r10). The deck's extra rules passed on the same GDS (record r11). See Status
for what is open.

## Releases

| Release | Commit | Records | What it is |
|---|---|---|---|
| 1.1 | `5851e0b` | runs/r08_first_release_attempt.rst, r09_record.rst, r10_release.rst, r11_drc_extra_rules.rst, r10_handoff_timing.rst | the hand-off as a chip team takes it: open pins, ordered buses, resolved constraints, views of every mode, capture timing |
| 1.0 | `5bf5e73` | runs/r05_whole_signoff.rst, r06_drc_extra_rules.rst, r07_release.rst, r05_handoff_timing.rst | first sign-off of the full-size block |

Release 1.0 is rebuilt from its commit in a checkout of its own with an empty
build folder. Its limits file predates the optional capture-mode entries of
the specification's limits, so the sign-off's lock check wants the present
file:

    git worktree add ../nprach_bank-1.0 5bf5e73
    cd ../nprach_bank-1.0
    git show main:signoff/nprach_bank.limits.toml > signoff/nprach_bank.limits.toml
    make signoff SIGNOFF_FLAGS="-j 14"

### What changed in 1.2

Release 1.2 is a full-layer revision that the chip takes as a drop-in: the
same function, die, core, keep-out, pins and bus order, and an abstract that
`make abstract-compare` finds equal to 1.1's. It draws about half of 1.1's
power on the workload (rows P1 to P4 of the design review table in
doc/design_review.rst; the plan, section Power):

- 113 more clock gates, 191 in all, each the kit's clock gate behind
  `clock_gate` with its test enable on scan_en: SRAM wrapper data, mask and
  read registers, FIFO words, status slots, queues, pipeline and butterfly
  stages, and the hop extractor's job, product and schedule registers, each
  opened in its load cycle. The model, the bench and its cases are 1.1's.
- Cells sized beyond the stage margins give their power back after setup
  repair at placement and at the tree; the margins stay.
- The clock tree moves each gate to its registers, takes drive 4 and 8
  below the root, and holds the registers' clock pins to 0.20 ns of slew at
  the slow corner.
- Shift mode no longer times hold between the two clocks, which removes the
  link FIFO crossings' hold delay cells; two cells are left, each with its
  reason (doc/flow.rst, section Power).
- 590 spare cells in 59 groups on a grid over the core, with tied inputs
  (integration notes, section Spare cells).
- The die and the channel between the strip rows are frozen at 1.1's, so
  the smaller cell area moves nothing at the edges.

### What changed in 1.1

The RTL is that of 1.0. The changes are in the floorplan, the constraints,
the bench's start and the hand-off set (rows H1 to H11 of the design review
table in doc/design_review.rst):

- Every signal pin of the abstract is opened on its layer by the layer's
  spacing; everything else stays blocked, and the views check refuses a
  covered pin.
- Every bus is placed in index order next to its logic, the report pins
  beside the formatter, each chain's scan_in and scan_out together.
- The history and coefficient macros moved beside the channelizer, which
  gives the MAC loop and the SRAM reads 0.3 ns more at placement.
- Each clock pin drives a buffer of the tree right at the pin, so the chip's
  driver sees 0.02 pF instead of 0.16 pF.
- The hand-off constraints are resolved (every port budget against a named
  clock pin, nothing sourced); the Liberty views and the hand-off reports
  are built from them, on the sign-off's kind of extraction, and the
  remaining difference to the sign-off is measured and stated (the Liberty
  revision, doc/flow.rst, section Timing figures).
- A capture mode times scan_en into 11,117 scan-enable pins and the capture
  cycle; both test modes hold the resets inactive, and the reset delay cells
  of 1.0 are gone.
- Liberty views for every mode and corner, with leakage, recovery and
  removal arcs on the resets and a note on the SRAMs' -55 C fast model.
- The grid stops short of the keep-out by its spacing, which removes the 24
  supply-to-blockage shorts that the router did not count.
- The bench asserts both resets once after power-up, and `make
  bench-powerup` runs a case from six random two-state starts.

## Targets and results

Figures of release 1.1: run r10 with the release bars on the build of commit
`4d997f7` (fresh clone, empty build folder; commit `5851e0b` adds the renewed
sign-off record), records r08 to r11 in runs/ and runs/signoff.csv. Later
commits change documents, records and comments only.

| Target | Specification | Measured (1.1, r10) | Check |
|---|---|---|---|
| core clock, setup | 8.68 ns at slow_1p08V_125C, 0.26 ns uncertainty, 5% OCV | +1.233 ns slack (extracted); 1.0: +0.991 | sign-off slack |
| hold | slow and fast, 0.05 ns (core), 0.49 ns (link) | +0.094 ns at fast, in func, shift and capture | sign-off slack |
| scan test | shift and capture at 25 MHz | shift +26.88 ns, capture +6.05 ns setup; 11,117 scan-enable pins timed | sign-off slack |
| link clock | 61.44 MHz, asynchronous | timed, crossings bounded at 8.68 ns in func and capture | sign-off crossings, constrained |
| report latency, 8 aligned carriers | at most 460,800 core cycles | 397,562 | sign-off bench, workload case |
| cells | about 32,000 placed | 60,961 synthesized, 71,824 (with fill and taps) placed; planned size corrected (plan, section Size and lane count) | sign-off size, placement |
| SRAM macros | 8 | 8 (3 x 256x32, 1 x 64x64, 4 x 512x64) | sign-off macros |
| outline | 3:2, 53% at the start, at most 4,148,300 um2 | 2,472.32 x 1,649.18 um (4,077,300 um2), 53.1% at the start | sign-off goals, floorplan check |
| keep-out | north-east, a fifth of the width | 494.46 um square, empty | floorplan check |
| layers | signals Metal1 to Metal5, nothing on TopMetal2 | no signal wire above Metal5, 0 router markers, 0 uncounted | sign-off routing; finish stage |
| DRC and LVS | clean | clean, also with the deck's extra rules (record r11) | sign-off drc, lvs |
| static IR drop | 3% per rail, shared with the chip | 0.161% (1.94 mV) on VSS, 0.118% on VDD; the chip keeps 2.5% (integration notes) | sign-off ir |
| layer RC before routing | within 5% of the extracted block | within 2.2% (Metal1 to Metal4), 2.7% (Metal5 capacitance) | make correlation |
| stage setup margins | cover each stage's loss | covered at placement, clock tree, global route | make correlation |
| bench | every run passes | 12 of 12, on both netlists from four starts (96 runs), and smoke from six random two-state starts | sign-off bench, gatesim; make bench-powerup |
| coverage | 90% lines and branches | 97.8% lines, 95.7% branches | sign-off coverage |
| mutants | the sign-off's bars: 26 of 30 (85%), 14 of 20 in control (70%) | 26 of 30, 15 of 20 | sign-off mutants |
| scan | 8 chains, chain 7 on clk_link | 7 x 1,529 to 1,530 and 331 flops, shift simulation passes | make own-checks |
| abstract | pins reachable by the chip's router | 90 of 90 signal pins open on their layer | views check |
| power | (not a target) | 62.1 mW on the workload | sign-off power |

## Status

Closed: specification (the plan and the interface in doc/), design review
table (R1 to R16, S1 to S5, F1 to F7, H1 to H11), reference model and model
checks, RTL of every unit (frozen), self-checking testbench of twelve cases
and its power-up runs, constraints of the func, shift and capture modes,
technology set-up, synthesis, floorplan, grid, scan, placement, clock tree,
routing, ECO, GDS, hand-off views and the hand-off set (`make handoff`), the
flow's reference manual (doc/flow.rst), integration notes, correlation
tables (runs/correlation.rst), the project's own checks and CI, release 1.0
(records r05 to r07) and release 1.1 (records r08 to r11, SIGNOFF PASS with
the release bars, and the deck's extra rules passed).

Open:

- The bench's twelve runs take 269 to 466 s against the sign-off's guide of
  40 s (signoff/pending, row bench_runtime). Every case needs the 8 ms start
  time of an occasion, and most of the simulator's time goes to the 78 clock
  gates.
- The requirement's 32,000 placed cells is not met: 71,824 are placed (with
  fill and taps), 60,961 synthesized. The plan corrects the planned size
  (section Size and lane count).
- Four drawn and five control mutants survive, above the bars; each is
  explained in runs/r05_mutants.rst, and r10 left the same rows.
- The sign-off times with its own copies of the kit's Liberty (revision
  0.1.3), the flow and the hand-off views with the kit's installed revision
  0.1.4, which makes deep logic about 3% slower: the worst setup path reads
  +1.233 ns at sign-off and +0.992 ns in the hand-off reports. Both meet;
  the figures quoted are the sign-off's (doc/flow.rst, section Timing
  figures).
- The clock pin buffers take the insertion delay off the chip driver's
  strength but not off the slew at the pin: 0.17 ns over 0.05 to 0.5 ns at
  the slow corner (integration notes, section Clocks). That table was
  measured on a 1.1 build before its last merge, and agrees with the
  hand-off reports within 0.003 ns where they overlap.
- The 125 C wire-resistance estimate of the worst paths was made on the
  routed block of release 1.0 and not repeated on 1.1.
- Shift mode still times hold on the link FIFO crossings' functional data
  pins, which keeps about 45 hold delay cells that shift does not need.
- The capture mode holds both resets inactive, so capture patterns do not
  cover the registers' reset inputs (integration notes, section Test modes).

Items that fail sign-off are listed in signoff/pending with their figures;
none of them is a fault of the sign-off command.

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
Yosys, Verilator, KLayout, Python 3 with NumPy, and the synthesis, layout,
simulation and equivalence tools named in tools/README.rst. The IHP SG13G2
kit is read from `$PDK_ROOT`.

    bash .ci/run                     # the test command: what CI runs
    make place                       # synthesis, floorplan, grid, scan, placement
    make gds views                   # clock tree, routing, ECO, GDS and views
    make handoff                     # the hand-off set in build/handoff (also plain make)
    make views-faults                # the views check on broken views
    make bench-powerup               # the bench from six random two-state starts
    make signoff SIGNOFF_FLAGS="-j 14"   # every stage, the whole sign-off run,
                                     # the own checks and the hand-off set
    python3 model/checks.py
    python3 model/gen_cases.py

build/ holds every result and is rebuilt from the committed files; a stage is
redone when its inputs' content changes. The flow is described in
doc/flow.rst, the block's use in a chip in doc/integration.rst.
