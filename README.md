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

The routed layout of release 1.4 (`make picture-routed` on the layout that
its release run r24 built): history and coefficient macros in a row at the
north-west corner beside the channelizer, the filter-state macro west of the
keep-out, the four 512x64 strips facing one channel in the south-east, the
process-monitor keep-out at the north-east corner, Metal5 and TopMetal1 grid.
The floorplan, pins and grid are those of 1.1 to 1.3.

**Release 1.4 is signed off with the release bars.** It makes a frame mark
act at its place in link order and asserts every reset at a clock edge, as a
full layout of the RTL with 1.3's link overrun word built in (see What
changed in 1.4). Its release run r24, `make signoff THREADS=8
SIGNOFF_FLAGS="-j 14 --release"` in a fresh clone of commit `fd52f22` with
an empty build folder, gave SIGNOFF PASS with nothing pending (30 checks
passed, mutants 27 of 30 and 17 of 20), and the own checks, the spare cell
check, the abstract comparison with 1.1, the hand-off set and the reset
timing passed in the same make call (runs/r24_release.rst,
runs/r24_mutants.rst). The DRC deck's extra rules passed on the same GDS
(record r23). The block draws 31.7 mW on the workload (goal 50.0 mW) with
the die, pins, bus order and abstract of 1.1. See Status for what is open.

## Releases

| Release | Commit | Records | What it is |
|---|---|---|---|
| 1.4 | `fd52f22` | runs/r22_release.rst, r23_drc_extra_rules.rst, r24_release.rst, r24_mutants.rst, r24_breakdown_1.4.rst | a frame mark acts at its place in link order, every reset asserts at a clock edge; a full layout of the RTL with 1.3's word 53 built in, and its DRC with the deck's extra rules; signed off with the release bars (mutants 27 of 30 and 17 of 20); the layout is that of `f94c905`, which differs in documents, records and a comment only |
| 1.3 | `bc3c058` | runs/r21_eco.rst, r21_mutants.rst | status word 53 (link overrun) as a metal-only ECO on 1.2.1's routed database with 31 spare cells; signed off with the release bars (mutants 27 of 30 and 17 of 20); the hand-off set built with the make rule of `ad296fa` |
| 1.2.1 | `18e09dd` | runs/r19_link_rate_resets.rst, r20_release.rst, r20_mutants.rst | the bench at the link clock's range and beyond it, words before a reset, a power-up with the resets asserted before the first clock edge; the layout of 1.2; signed off with the release bars (mutants 27 of 30) |
| 1.2 | `7271027` | runs/r13_power_estimates.rst, r14_record.rst, r14_breakdown_1.2.rst, r15_release.rst, r15_handoff_timing.rst, r15_mutants.rst, r15_spare_cells.rst, r16_drc_extra_rules.rst, r17_gate_test_pins.rst, r18_clock_driver_wires.rst | power recovery to 31.6 mW on the workload, spare cells, a drop-in for 1.1 with the same abstract; not signed off with the release bars (mutants 25 of 30, one short) |
| 1.1 | `5851e0b` | runs/r08_first_release_attempt.rst, r09_record.rst, r10_release.rst, r11_drc_extra_rules.rst, r10_handoff_timing.rst | the hand-off as a chip team takes it: open pins, ordered buses, resolved constraints, views of every mode, capture timing |
| 1.0 | `5bf5e73` | runs/r05_whole_signoff.rst, r06_drc_extra_rules.rst, r07_release.rst, r05_handoff_timing.rst | first sign-off of the full-size block |

Release 1.4 is rebuilt and signed off by `make signoff THREADS=8
SIGNOFF_FLAGS="-j 14 --release"` in a clone of its commit with an empty
build folder (about 2 h 40 min on 15 cores, run r24). Release 1.3
and release 1.2.1 are rebuilt and signed off together by `make signoff
SIGNOFF_FLAGS="-j 7 --release"` in a clone of commit `66c8684` (or of
`ad296fa` to `66c8684`) with an empty build folder; at the release commit
`bc3c058` itself the last step, the hand-off set, stops for a missing make
rule (record r21), and later commits no longer build the ECO.

Release 1.0 is rebuilt from its commit in a checkout of its own with an empty
build folder. Its limits file predates the optional capture-mode entries of
the specification's limits, so the sign-off's lock check wants the present
file:

    git worktree add ../nprach_bank-1.0 5bf5e73
    cd ../nprach_bank-1.0
    git show main:signoff/nprach_bank.limits.toml > signoff/nprach_bank.limits.toml
    make signoff SIGNOFF_FLAGS="-j 14"

The locked files are the limits file alone, so with that file in place 1.0's
lock check passes, and 1.1's and 1.2's pass as committed (each checked with
`signoff run ... --only lock` in its own checkout; the rest of their
sign-off was not run again). Releases 1.1 and 1.2 are rebuilt the same way
from their own commits:

    git worktree add ../nprach_bank-1.2 7271027
    cd ../nprach_bank-1.2
    make signoff SIGNOFF_FLAGS="-j 14"

`make abstract-compare` and `make clock-report` rebuild 1.1 from its commit
(`5851e0b`) through its views in build/reference/ and compare with it. Up
to commit `66c8684`, `make layout-compare` rebuilt 1.2 from its commit there
and compared the final DEF and GDS; a new full layout has no earlier one to
equal, so the target is gone.

### What changed in 1.4

Release 1.4 repairs two faults of 1.3 at the ports and is a new full layout
of the RTL, with 1.3's link overrun word built in (rows M1 to M3 of the
design review table in doc/design_review.rst):

- A frame mark acts at its place in link order (interface, Carrier
  settings). Its FRAME value, the copy of the shadow settings and the occasion
  check take exactly the packets decoded before the mark's sample, and a
  carrier whose occasion it starts is busy from it, so a link reset right
  after a due mark aborts that occasion with status word 49. The group timing and
  the NCO phase rule of the plan are unchanged, and a frame without its mark
  acts at the sample where the mark was due.
- Every reset synchronizer asserts its reset at a clock edge. The input is
  captured at once, so a pulse of any length is seen, and two clocked stages
  follow, so no register sees a reset change inside a cycle, the link FIFO's
  pointers and storage, which only both resets clear, among them. The
  link side stops at the second clk_link edge after rst_link_n asserts
  (interface, Words before a reset), and rpt_valid alone still falls at once
  with rst_core_n.
- The bench's reset_busy case runs on over five more frame marks after its
  core reset, with FRAME and ENABLE words from 100 samples before to 150
  after the marks and link resets 101, 450 and 799 core cycles after due
  marks. `make reset-assertion`, part of the own checks and CI, lists every
  register whose input depends on a flop that a reset can clear inside a
  cycle without clearing the register, and finds none. The repairs of the flow time the clear
  arcs, so the reset tree clears the flops in time for the registers behind
  them, and `make reset-timing` checks that on the routed layout, which the
  sign-off does not time.
- The specification fills nine gaps at the ports and corrects two
  statements (the status codes 51 and 52, and an end-of-period word that a
  later status word replaces in its slot).

### What changed in 1.3

The make targets and paths named here are those of commit `66c8684`; later
commits keep the patches, the ECO script and the configuration in eco/.

Release 1.3 adds status word 53 (link overrun), sent once for the first link
word that the FIFO refuses after a link or core reset (interface, Link
overrun), as a metal-only ECO on release 1.2.1's routed database (rows E1 to
E6 of the design review table in doc/design_review.rst; doc/eco_plan.rst):

- The refusal is seen in clk_link, where the FIFO compares against a read
  pointer two link cycles old, and reaches the core through a two-flop
  synchronizer; the core holds it while it accepts from the FIFO, and the
  global slot takes the word like a misplaced mark, gives a mark or swap
  error in the same cycle precedence, and never loses a 53 to another global
  word.
- Release 1.2.1's RTL, bench, model, cases, constraints and flow are
  unchanged. eco/ holds the change as patches (RTL, constraints, and bench
  with model and case generator), which make applies to a copy in
  build/eco/src; `make eco-final` builds the ECO from 1.2.1's final
  database with flow/eco_overrun.tcl.
- 31 spare cells of six groups on row 5 carry the change, six of them
  flip-flops on scan chains 5 and 7; no cell is added, removed, moved,
  renamed or resized, and every layer below Metal1 equals 1.2.1's (`make
  layout-compare FLOW_DIR=build/eco/flow`).
- The bench's delays and backpressure cases gain phases for a packet lost
  just beyond the fast edge, episodes ended by a link reset alone and by a
  core reset alone with an access in the first cycle after, and the word
  again after a reset; the other ten cases are unchanged.
- signoff/nprach_bank_eco1.toml signs off the ECO with the same limits, a
  frozen table against 1.2.1's final layout and goals of no cell added,
  removed, moved or resized; CI's sign-off checks on sources run on it.

### What changed in 1.2.1

The RTL, constraints, flow and layout are 1.2's. The bench, its cases, the
model and the documents changed (rows T1 to T4 of the design review table in
doc/design_review.rst):

- The interface specification states the link rate range: a link period from
  1.75 to 2.0 core periods, the fast edge from the channelizer's frame budget
  (plan, Rates and cycle budgets). Beyond the fast edge, words that arrive at
  a full link FIFO are lost, every later frame mark is reported as misplaced,
  and a link or core reset realigns the bank (interface, Link rate).
- It states the outcome of a word accepted just before a reset (interface,
  Words before a reset).
- The bench takes the link period from the case. delays runs at the fast
  edge and then beyond it, with the misplaced mark and the realignment after
  a link reset checked at the ports; levels runs at the slow edge.
  reset_link and reset_core send packet words in the last link cycles
  before a link reset, a core reset and both at once, and check their
  effect after it.
- The power-up asserts both resets before the first clock edge, and smoke
  sends its settings back to back, which catches a link FIFO whose pointers
  are never reset.
- The model follows the link period, refuses a case whose words depend on an
  undecided race with a reset, and gains the check ``link``.
- `make layout-compare` compares the build's layout with 1.2's.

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

Figures of release 1.4 come from its release run r24 on a fresh clone of
commit `fd52f22` (runs/r24_release.rst, runs/r24_mutants.rst), which the
record check held to the recorded figures of runs/signoff.csv, and from
records r22 (the checks seen to fail) and r23 (the DRC deck's extra rules)
on the same layout; the reset timing and the correlation come from r24's make
call. The column of release 1.3
gives its release run r21 (runs/r21_eco.rst).

| Target | Specification | Measured (1.4, r24) | Release 1.3 (r21) | Check |
|---|---|---|---|---|
| power on the workload | at most 50.0 mW (goal of 1.2) | 31.749 mW (1.1: 62.1) | 31.631 mW | sign-off power, goals |
| core clock, setup | 8.68 ns at slow_1p08V_125C, 0.26 ns uncertainty, 5% OCV | +0.959 ns slack (extracted), an SRAM's read data | +1.118 ns | sign-off slack |
| hold | slow and fast, 0.05 ns (core), 0.49 ns (link) | +0.120 ns | +0.101 ns | sign-off slack |
| reset assertion | registers never see a reset change inside a cycle | none reads a flop cleared inside a cycle (reset-assertion); assertion paths +0.303 ns setup, +0.279 ns hold (reset-timing) | not met: asserted inside the cycle | make reset-assertion, reset-timing |
| frame marks | FRAME and settings in link order | reset_busy's frame-mark episodes pass | not met | sign-off bench |
| link clock | 61.44 MHz, asynchronous | timed, crossings bounded at 8.68 ns in func and capture (crossings 9 of 9) | as 1.4 | sign-off crossings, constrained |
| report latency, 8 aligned carriers | at most 460,800 core cycles | 397,563 | 397,563 | sign-off bench, workload case |
| cells | about 32,000 placed | 58,719 synthesized, 72,062 placed without fill; planned size corrected (plan, section Size and lane count) | 58,380 synthesized, 70,583 placed | sign-off size, placement |
| SRAM macros | 8 | 8 (3 x 256x32, 1 x 64x64, 4 x 512x64) | 8 | sign-off macros |
| outline | 3:2, 53% at the start, at most 4,148,300 um2 | 2,472.32 x 1,649.18 um (4,077,300 um2), as 1.1 | as 1.4 | sign-off goals, floorplan check |
| abstract | that of 1.1 | equal to 1.1's: size, 92 pins with their layers and shapes, bus order, obstructions; a moved pin is refused | equal to 1.1's | make abstract-compare |
| layers | signals Metal1 to Metal5, nothing on TopMetal2 | no signal wire above Metal5, 0 router markers | as 1.4 | sign-off routing; finish stage |
| DRC and LVS | clean | clean with the deck's default rules (r24) and with its extra rules (r23), both on 1.4's GDS; LVS clean (r24) | clean with the default rules (r21); the extra rules never ran on 1.3's ECO metal | sign-off drc, lvs |
| static IR drop | 3% per rail, shared with the chip | 0.149% on VSS (1.79 mV), 0.074% on VDD (0.89 mV), static with ideal supplies at the feed points | 0.16% on VSS, 0.09% on VDD | sign-off ir |
| layer RC before routing | within 5% of the extracted block | within 2.5% (Metal1 resistance -2.5%, Metal5 capacitance -2.1%; runs/correlation.rst) | 1.2.1's tables | make correlation |
| stage setup margins | cover each stage's loss | covered: losses 0.640, 0.570 and 0.030 ns against margins of 0.70, 0.70 and 0.15 ns at placement, clock tree and global route | 1.2.1's tables | make correlation |
| bench | every run passes | 12 of 12, and on the synthesized and the final netlist from four starts each (96 runs) | 12 of 12, on both netlists from four starts | sign-off bench, gatesim |
| coverage | 90% lines and branches | 98.6% lines (1,673 of 1,697), 96.1% branches (733 of 763) | 98.2% lines, 95.1% branches | sign-off coverage |
| mutants | the sign-off's bars: 26 of 30 (85%), 14 of 20 in control (70%) | 27 of 30 (90%), 17 of 20 (85%) | 27 of 30, 17 of 20 | sign-off mutants |
| scan | 8 chains, chain 7 on clk_link | 7 x 1,558 and 336 flops, shift simulation passes on the final netlist | shift simulation passes | make own-checks |
| spare cells | about 1% in NAND2, NOR2, AND2, INV, BUF, MUX2 and scan flip-flops | 590 in 59 groups on a 208.7 um grid, all unused with tied inputs, an open input refused | 31 used, 559 unused | make spare-check |

## Status

Closed: specification (the plan and the interface in doc/), design review
table (R1 to R16, S1 to S5, F1 to F7, H1 to H11, P1 to P4, T1 to T4, E1 to
E6, M1 to M3), reference model and model checks, RTL of every unit,
self-checking testbench of twelve cases and its power-up runs, constraints of
the func, shift and capture modes, technology set-up, synthesis, floorplan,
grid, scan, placement, clock tree, routing, ECO stage, GDS, hand-off views and
the hand-off set (`make handoff`), the flow's reference manual
(doc/flow.rst), integration notes, correlation tables (runs/correlation.rst),
the project's own checks and CI, releases 1.0 (records r05 to r07), 1.1
(r08 to r11), 1.2 (r12 to r18, not signed off with the release bars), 1.2.1
(r19, r20) and 1.3 (r21), and release 1.4: a frame mark acting at its place
in link order, the resets asserted at clock edges, the checks of both seen
to fail on 1.3's RTL or on the first layout, the reset timing in the flow's
repairs, the nine gaps and two false statements of the documents, the full
layout, the DRC deck's extra rules on its GDS (r23), and its sign-off with
the release bars (release run r24 on a fresh clone, SIGNOFF PASS; run r22
was stopped without a verdict).

Open:

- Release 1.3's word 53: no bench run makes it meet a misplaced mark (52), a
  refused swap (51) or a full report FIFO in one cycle, so the outcomes that
  rows E3 and E4 of the design review fixed are stated in the interface and
  built, but not run; the model keeps other status words 2,000 link cycles
  away from the word 53. No run goes below a link period of about 1.1 core
  periods, where the refusal can be missed (row E5).
- CI's time is over the specification's aim of 20 minutes: CI's machine
  took 1,235 s for the landing of commit `fd52f22` (963 s for 1.3's records
  at `66c8684`), with the sign-off's function checks beside the other steps.
  Release 1.4 added `make reset-assertion` (41 s) and lengthened reset_busy
  from 17.8 to 60.1 ms of link time, which the mutant check repeats. On
  this machine, a fresh clone of commit `c452ed5` with an empty build folder
  passed the whole `bash .ci/run` in 1,092 s (12 of 12 steps), with an
  empty HOME and no environment but PATH and PDK_ROOT; the sign-off's
  function checks, run beside the other steps, set that time.
- The bench's twelve runs took 486 s of simulation together in run r24,
  reset_busy 89 s of it with its frame-mark episodes (60.1 ms of link time),
  against the sign-off's guide of 40 s. Every case but the frame-mark part
  needs the 8 ms start time of an occasion, and most of the simulator's time
  goes to the 199 clock gates. The gate-level runs and the mutants repeat
  the bench: on the final netlist reset_busy takes about 70 minutes a start,
  and the sign-off of run r24 took 2 h 24 min with 14 jobs on 15 cores.
- The requirement's 32,000 placed cells is not met: 72,062 are placed without fill, 58,719
  synthesized (590 spares among the placed cells). The plan
  corrects the planned size (section Size and lane count).
- Six mutants survive in run r24 (1, 12, 21, 95, 103 and 107), the six
  changes that survived release 1.3's run. They are judged by the hand runs
  of record r20 on 1.2's RTL and by reading 1.4's changes; none was run by
  hand on 1.4's RTL (runs/r24_mutants.rst).
- The sign-off's mutant prover cannot model the link FIFO's storage, which
  is written under a clock gate per word (a memory with eight write clocks),
  so it tries no survivor for equivalence and sets none aside (record r17).
  The bar is met without it, so no row is pending.
- The link rate range is tested at its two edges and at one point beyond the
  fast edge. No run covers a link slower than 2.0 core periods, a short
  excursion beyond the fast edge that loses no sample. The delays case loses
  one packet word just beyond the fast edge; no other run sends packet words
  while the FIFO is full. A word in the link cycle of a link reset or the one
  after may or may not be applied, and the cases send only words whose two
  outcomes look the same.
- The resets' assertion paths are timed by the project's own check
  (`make reset-timing`, +0.303 ns of setup at the slow corner and +0.279 ns of hold at the fast one), not by the sign-off, whose timer
  leaves the clear arcs out. rst_core_n reaches rpt_valid through a clear
  arc by design, and nothing times that path.
- After lost samples beyond the fast edge the RTL acts a frame at the sample
  where its count reaches the mark, and the model at the tag-2 sample. No
  packet may arrive in between, and no case puts a link reset there.
- A report formatter whose carrier slots' valid flags miss the core reset
  passes every case (the slots empty into the report FIFO while the reset
  holds it empty); no run catches that fault (verification plan,
  Testbench).
- The sign-off times with its own copies of the kit's Liberty (revision
  0.1.3), the flow and the hand-off views with the kit's installed revision
  0.1.4, so the hand-off reports read setup differently (+0.959 ns at sign-off, +0.772 ns in the hand-off reports at the slow corner; the difference of 1.4 was not taken apart). Both
  meet; the figures quoted are the sign-off's (doc/flow.rst, section Timing
  figures).
- The power estimate reads 4 to 5% high on 1.2 once the tree is built
  (record r13), against -0.7% on 1.1: its combinational model takes a
  cell's inputs as independent. The sign-off's figure is the one quoted.
- The capture mode holds both resets inactive, so capture patterns do not
  cover the registers' reset inputs (integration notes, section Test modes).
- eco/ keeps release 1.3's patches, ECO script and sign-off configuration,
  which the build no longer runs; they run from commit `66c8684`.

Nothing is on the bench's pending list or signoff/pending. None of the open
items above lies with the sign-off command except the prover's limit, which
no longer stands between the design and a bar.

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
    make power-estimate POWER_DEF=build/flow/6_detail_place.def
                                     # workload power estimate of a layout
    make power-breakdown SIGNOFF_RUN=build/signoff/nprach_bank
                                     # a sign-off run's power by unit and class
    make spare-check                 # spare cells of the routed layout
    make abstract-compare            # the abstract against release 1.1's
    make clock-report                # release 1.1's clock tree, as this build's
    make gate-test-pins              # every clock gate's test pin on scan_en (RTL)
    make reset-assertion             # no register reads a flop that a reset clears
                                     # inside a cycle (synthesized netlist)
    make reset-timing reset-timing-faults
                                     # the resets' assertion paths on the routed layout
    make clock-driver                # register arrivals against the chip's clock driver
    make wire-resistance             # worst endpoints with 125 C wire resistance
    make signoff SIGNOFF_FLAGS="-j 9"    # every stage, the sign-off, the own checks,
                                     # the hand-off set and the reset timing
    python3 model/checks.py
    python3 model/gen_cases.py

build/ holds every result and is rebuilt from the committed files; a stage is
redone when its inputs' content changes. signoff/nprach_bank.toml signs off
the layout of build/flow, and signoff/nprach_bank_extra_rules.toml runs the
DRC deck's extra rules on it (`signoff run
signoff/nprach_bank_extra_rules.toml --only drc`). eco/ holds release 1.3's
patches, ECO script and sign-off configuration, which the build no longer
uses; they run from commit `66c8684`. The flow is described in doc/flow.rst,
the block's use in a chip in doc/integration.rst.
