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

The routed layout of release 1.2, which release 1.2.1 keeps (`make
picture-routed` on 1.2's release build): history and coefficient macros in a row at the north-west corner beside the channelizer,
the filter-state macro west of the keep-out, the four 512x64 strips facing one
channel in the south-east, the process-monitor keep-out at the north-east
corner, Metal5 and TopMetal1 grid. runs/eco_routed.png shows release 1.3's
ECO on that layout, with the nets of the 31 spare cells that it uses marked
(`make picture-eco`).

**Release 1.3: signed off with the release bars.** Release 1.3 adds status
word 53 (link overrun) as a metal-only ECO on release 1.2.1's routed
database, built from 31 of its spare cells, with every layer below Metal1
kept (see What changed in 1.3). A fresh clone of commit `bc3c058` with an
empty build folder was built and signed off by `make signoff
SIGNOFF_FLAGS="-j 7 --release"` (record r21): SIGNOFF PASS for nprach_bank
(release 1.2.1, 30 checks passed) and for nprach_bank_eco1 (release 1.3, 31
checks passed), with nothing pending. On the ECO's RTL the bench caught 27
of 30 drawn mutants (bar 26) and 17 of 20 in control logic (bar 14); drawn
mutant 102, a survivor of 1.2.1, is caught by the word 53. The own checks,
the spare cell check, the abstract comparison with 1.1 and the layout
comparisons (1.2.1 against 1.2, the ECO against 1.2.1) of both passed in the
same call. Its last step, the hand-off set, stopped for a missing make rule
(release 1.2.1's correlation tables); commit `ad296fa` adds the rule, and
with it the set was built from the same ECO database in the same build, its
views check passing (runs/r21_eco.rst). The ECO draws 31.6 mW on the
workload (goal 50.0 mW) with the die, pins, bus order and abstract of 1.1.
Later commits change the Makefile's hand-off rule, CI, documents and
records only. See Status for what is open.

Release 1.2.1 (commit `18e09dd`, record r20) was signed off with the release
bars and is rebuilt unchanged by the same make call: the release build's
final DEF equals 1.2.1's and 1.2's byte for byte (sha256 5a77da75...49eb8d,
run r21). Release 1.2 (commit `7271027`, records r13 to r18) was not signed
off with the release bars: its release run r15 caught 25 of 30 drawn mutants
against the bar of 26.

## Releases

| Release | Commit | Records | What it is |
|---|---|---|---|
| 1.3 | `bc3c058` | runs/r21_eco.rst, r21_mutants.rst | status word 53 (link overrun) as a metal-only ECO on 1.2.1's routed database with 31 spare cells; signed off with the release bars (mutants 27 of 30 and 17 of 20); the hand-off set built with the make rule of `ad296fa` |
| 1.2.1 | `18e09dd` | runs/r19_link_rate_resets.rst, r20_release.rst, r20_mutants.rst | the bench at the link clock's range and beyond it, words before a reset, a power-up with the resets asserted before the first clock edge; the layout of 1.2; signed off with the release bars (mutants 27 of 30) |
| 1.2 | `7271027` | runs/r13_power_estimates.rst, r14_record.rst, r14_breakdown_1.2.rst, r15_release.rst, r15_handoff_timing.rst, r15_mutants.rst, r15_spare_cells.rst, r16_drc_extra_rules.rst, r17_gate_test_pins.rst, r18_clock_driver_wires.rst | power recovery to 31.6 mW on the workload, spare cells, a drop-in for 1.1 with the same abstract; not signed off with the release bars (mutants 25 of 30, one short) |
| 1.1 | `5851e0b` | runs/r08_first_release_attempt.rst, r09_record.rst, r10_release.rst, r11_drc_extra_rules.rst, r10_handoff_timing.rst | the hand-off as a chip team takes it: open pins, ordered buses, resolved constraints, views of every mode, capture timing |
| 1.0 | `5bf5e73` | runs/r05_whole_signoff.rst, r06_drc_extra_rules.rst, r07_release.rst, r05_handoff_timing.rst | first sign-off of the full-size block |

Release 1.3 and release 1.2.1 are rebuilt and signed off together by `make
signoff SIGNOFF_FLAGS="-j 7 --release"` in a clone of commit `ad296fa` or
later with an empty build folder; at the release commit `bc3c058` itself the
last step, the hand-off set, stops for the missing make rule (record r21).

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
(`5851e0b`) through its views in build/reference/ and compare with it, and
`make layout-compare` rebuilds 1.2 from its commit there and compares the
final DEF and GDS.

### What changed in 1.3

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

Figures of release 1.2.1: the release run r20 on a fresh clone of commit
`18e09dd` with an empty build folder (runs/r20_release.rst). Its final DEF
equals release 1.2's byte for byte and its GDS record for record, dates
aside, so the layout figures are those of 1.2's records r13 to r18 as well,
and the sign-off's timing, power, IR and layout figures of r20 equal r15's.
runs/signoff.csv holds the recorded figures. Release 1.1's figures are in
records r08 to r11. The column of release 1.3 gives the ECO's figures from
the release run r21 on a fresh clone of commit `bc3c058`
(runs/r21_eco.rst), where not stated otherwise.

| Target | Specification | Measured (1.2.1 r20, layout figures also 1.2 r14 and r15) | Measured (1.3 ECO, r21) | Check |
|---|---|---|---|---|
| power on the workload | at most 50.0 mW (goal of 1.2) | 31.6 mW (1.1: 62.1); by unit in r14_breakdown_1.2.rst | 31.631 mW (r21) | sign-off power, goals |
| core clock, setup | 8.68 ns at slow_1p08V_125C, 0.26 ns uncertainty, 5% OCV | +1.118 ns slack (extracted); 1.1: +1.233 | +1.118 ns (r21), same path | sign-off slack |
| hold | slow and fast, 0.05 ns (core), 0.49 ns (link) | +0.108 ns at fast, in func, shift and capture | +0.101 ns at fast in func, shift and capture (r21): the scan step into the link overrun flag | sign-off slack |
| scan test | shift and capture at 25 MHz | shift +27.15 ns, capture +6.94 ns setup | shift +27.145 ns, capture +6.937 ns setup (r21) | sign-off slack |
| link clock | 61.44 MHz, asynchronous | timed, crossings bounded at 8.68 ns in func and capture | as 1.2.1, and the overrun flag's two-flop synchronizer (r21 crossings, 9 of 9) | sign-off crossings, constrained |
| report latency, 8 aligned carriers | at most 460,800 core cycles | 397,563 (r20; 397,562 in 1.2, link cycle 0 moved with the power-up) | 397,563 (r21) | sign-off bench, workload case |
| cells | about 32,000 placed | 58,209 synthesized (1.1: 60,961), 70,583 placed without fill (590 spares and 236 ties among them); planned size corrected (plan, section Size and lane count) | 58,380 synthesized; the 70,583 placed cells of 1.2.1, none added, removed, moved or resized | sign-off size, placement |
| SRAM macros | 8 | 8 (3 x 256x32, 1 x 64x64, 4 x 512x64) | as 1.2.1 | sign-off macros |
| outline | 3:2, 53% at the start, at most 4,148,300 um2 | 2,472.32 x 1,649.18 um (4,077,300 um2), as 1.1; 52.2% at the start with the frozen die | as 1.2.1 (frozen) | sign-off goals, floorplan check |
| abstract | that of 1.1 | equal to 1.1's: size, 92 pins with their layers and shapes, bus order, obstructions; a moved pin is refused | equal to 1.1's (make abstract-compare on the ECO) | make abstract-compare |
| keep-out | north-east, a fifth of the width | 494.46 um square, empty | as 1.2.1 | floorplan check |
| layers | signals Metal1 to Metal5, nothing on TopMetal2 | no signal wire above Metal5, 0 router markers | Metal1 to Metal5 and Via1 to Via4 changed, every layer below Metal1, TopVia1 and TopMetal1 equal to 1.2.1's (make layout-compare, r21 frozen) | sign-off routing; finish stage |
| DRC and LVS | clean | clean (r15), also with the deck's extra rules (record r16) | clean (r21) | sign-off drc, lvs |
| static IR drop | 3% per rail, shared with the chip | 0.16% (1.87 mV) on VSS, 0.09% on VDD (1.1: 0.16%, 0.12%); the chip keeps 2.5% (integration notes) | 0.16% (1.87 mV) on VSS, 0.09% on VDD (r21) | sign-off ir |
| layer RC before routing | within 5% of the extracted block | within 2.7% (Metal1 to Metal4), 4.1% (Metal5 capacitance) | 1.2.1's tables (the ECO places nothing) | make correlation |
| stage setup margins | cover each stage's loss | covered at placement, clock tree, global route | 1.2.1's tables | make correlation |
| bench | every run passes | 12 of 12, on both netlists from four starts (r20) | 12 of 12, on both netlists from four starts (r21) | sign-off bench, gatesim |
| link rate | no sample lost over the interface's range | link period 1.75 (delays) and 2.0 (levels) core periods, misplaced mark and realignment beyond the fast edge (r19, r20) | also the word 53 beyond the fast edge, a packet lost just beyond it, episodes ended by either reset alone | sign-off bench |
| coverage | 90% lines and branches | 98.1% lines, 95.1% branches (r20) | 98.2% lines, 95.1% branches (r21) | sign-off coverage |
| mutants | the sign-off's bars: 26 of 30 (85%), 14 of 20 in control (70%) | 27 of 30 (90%), 16 of 20 (80%) (r20, runs/r20_mutants.rst); 1.2: 25 of 30 | 27 of 30 (90%), 17 of 20 (85%); 102 caught by the word 53 (r21, runs/r21_mutants.rst) | sign-off mutants |
| scan | 8 chains, chain 7 on clk_link | 7 x 1,531 to 1,532 and 331 flops, shift simulation passes; spare flip-flops on no chain | chains 5 and 7 of 1,537 and 332 flops, shift simulation passes on the ECO | make own-checks |
| spare cells | about 1% in NAND2, NOR2, AND2, INV, BUF, MUX2 and scan flip-flops | 590 in 59 groups on a 208.7 um grid, inputs tied, an open input refused | 31 used in six groups, 559 unused with tied inputs (make spare-check on the ECO) | make spare-check |
| clock gates | the kit's, test enable on scan_en | 191 (1.1: 78), 96.5% of the flip-flops behind one | as 1.2.1 | sign-off structure; r14 breakdown |

## Status

Closed: specification (the plan and the interface in doc/), design review
table (R1 to R16, S1 to S5, F1 to F7, H1 to H11, P1 to P4, T1 to T4),
reference model and model checks, RTL of every unit, self-checking testbench
of twelve cases and its power-up runs, constraints of the func, shift and
capture modes, technology set-up, synthesis, floorplan, grid, scan,
placement, clock tree, routing, ECO, GDS, hand-off views and the hand-off set
(`make handoff`), the flow's reference manual (doc/flow.rst), integration
notes, correlation tables (runs/correlation.rst), the project's own checks
and CI, release 1.0 (records r05 to r07), release 1.1 (records r08 to r11),
release 1.2's power recovery (records r12 to r18, not signed off with the
release bars), and release 1.2.1: the link rate range and the outcome of
words before a reset in the interface, the bench at both edges of the range
and beyond the fast one, the power-up with the resets asserted before the
first clock edge, each new check seen to fail once (r19), every survivor of
run r15 built by hand and run (r20), and the release run r20, signed off with
the release bars on a fresh clone with a layout equal to 1.2's. Release 1.3:
status word 53 (link overrun) in the interface, the model, the bench's
delays and backpressure cases and the RTL patch, the ECO plan and its review
(E1 to E6), the metal-only ECO on 31 spare cells (flow/eco_overrun.tcl), its
sign-off configuration with the frozen layout, the layout comparison, the
spare cell check and the chain trace through spare gates, each new check
seen to fail once, CI on the ECO's sources, and the release run r21 of 1.2.1
and 1.3 side by side, both signed off with the release bars on a fresh
clone.

Open:

- Release 1.3: no bench run makes a word 53 meet a misplaced mark (52), a
  refused swap (51) or a full report FIFO in one cycle, so the outcomes that
  rows E3 and E4 of the design review fixed are stated in the interface and
  built, but not run; the model keeps other status words 2,000 link cycles
  away from the word 53. No run goes below a link period of about 1.1 core
  periods, where the refusal can be missed (row E5).
- CI's time against the specification's aim of 20 minutes: `bash .ci/run`
  on a fresh clone of commit `54789c6` with an empty build folder and an
  empty HOME, on the project's 15-core build machine with nothing else
  running, passed 11 of 11 steps in 931 s (15.5 minutes), the sign-off's
  function checks taking 931 s and the other steps beside them 240 s
  (build/ci/steps.txt of that run). CI's own machine took 2,095 s at the
  landing before 1.3's records and 1,891 s at release 1.2.1's, with the
  steps one after the other; earlier landings took 1,633 to 2,391 s there.
  Whether CI's machine now meets the aim is seen from its figure for this
  landing, which is not recorded here. Since `54789c6` CI runs the sign-off's
  function checks (lock, design, bench, coverage and mutants of the ECO's
  configuration) beside its other steps instead of before them; a failing
  background step still counts (`make ci CI_BACKGROUND=no-such-step
  CI_STEPS=gate-test-pins` printed `no-such-step: FAIL in 0 s, beside the
  others` and `1 passed, 1 failed`, and make failed). The longest part is
  the bench, which the mutant check repeats.
- The bench's twelve runs take 287 s of simulation on the ECO's RTL and
  280 s on 1.2.1's in the release run r21, the two side by side (597 s in
  r20 on another load), against the sign-off's guide of 40 s. Every case
  needs the 8 ms start time of an occasion, and most of the simulator's time
  goes to the 191 clock gates. 1.3's phases lengthen delays by 0.4 ms and
  backpressure by 3.9 ms of link time (verification plan, Link overrun). The
  gate-level runs and the mutants repeat the bench, so a release run takes
  about four hours with both configurations side by side.
- The requirement's 32,000 placed cells is not met: 70,583 are placed
  without fill, 58,209 synthesized in 1.2.1 and 58,380 in the ECO's
  synthesis (which the layout does not use: the ECO places no cell). The plan corrects the planned size
  (section Size and lane count).
- Survivors of the mutant check on the ECO in r21 (runs/r21_mutants.rst),
  six of r20's seven with the same change in files that the ECO leaves
  equal: 1 and 103 (a register of the timing engine that loads 0 in reset
  instead of being cleared) and 20 and 107 (power only) change no port under
  any legal input, which r20's hand runs on 1.2's RTL show; 95 changes no
  port in the runs made, and that the extractor can never hold a bank for a
  whole batch rests on reading; 12 (a clock gate's test pin held at 0) shows
  only with scan_en at 1, which a scan shift of the stitched netlist would
  catch (reading only; `make gate-test-pins` checks the pin). None was run
  again by hand on the ECO's RTL. Mutant 102 is now caught.
- The sign-off's mutant prover cannot model the link FIFO's storage, which
  1.2 writes under a clock gate per word (a memory with eight write clocks),
  so it tries no survivor for equivalence and sets none aside (record r17).
  The bar is met without it, so no row is pending.
- The link rate range is tested at its two edges and at one point beyond the
  fast edge. No run covers a link slower than 2.0 core periods, a short
  excursion beyond the fast edge that loses no sample. Release 1.3's delays
  phase loses one packet word just beyond the fast edge; no other run sends
  packet words while the FIFO is full. A word one or two link cycles ahead of a reset may or may
  not be applied, and the cases send only words whose two outcomes look the
  same.
- The sign-off times with its own copies of the kit's Liberty (revision
  0.1.3), the flow and the hand-off views with the kit's installed revision
  0.1.4: the worst setup slack reads +1.118 ns at sign-off (an SRAM's read
  data) and +1.013 ns in the hand-off reports (the engine lane's product);
  in 1.1 +1.233 and +0.992 ns, all of it the revision. Both meet; the
  figures quoted are the sign-off's (doc/flow.rst, section Timing figures).
  The 1.2 difference was not taken apart.
- The power estimate reads 4 to 5% high on 1.2 once the tree is built
  (record r13), against -0.7% on 1.1: its combinational model takes a
  cell's inputs as independent. The sign-off's figure is the one quoted.
- The capture mode holds both resets inactive, so capture patterns do not
  cover the registers' reset inputs (integration notes, section Test modes).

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
    make layout-compare              # final DEF and GDS against release 1.2's
    make clock-report                # release 1.1's clock tree, as this build's
    make gate-test-pins              # every clock gate's test pin on scan_en (RTL)
    make clock-driver                # register arrivals against the chip's clock driver
    make wire-resistance             # worst endpoints with 125 C wire resistance
    make eco-final                   # release 1.3: the ECO on 1.2.1's final database
                                     # in build/eco (patched copy, synthesis, ECO, GDS)
    make own-checks spare-check abstract-compare layout-compare handoff FLOW_DIR=build/eco/flow
                                     # the own checks and the hand-off set of the ECO
    make picture-eco                 # the ECO's layout with its spare cells' nets marked
    make chain-trace-fault           # the chain trace refuses a spare delay gate on two nets
    make signoff SIGNOFF_FLAGS="-j 7"    # every stage of 1.2.1 and the ECO, the sign-off of
                                     # both side by side, their own checks and the
                                     # hand-off set from the ECO
    python3 model/checks.py
    python3 model/gen_cases.py

build/ holds every result and is rebuilt from the committed files; a stage is
redone when its inputs' content changes. Release 1.3's sources are release
1.2.1's with the patches in eco/ applied in build/eco/src; FLOW_DIR=build/eco/flow
points the own checks, the views and the hand-off set at the ECO, and plain
`make handoff` builds the hand-off set from it. signoff/nprach_bank.toml signs
off release 1.2.1 and signoff/nprach_bank_eco1.toml release 1.3. The flow is described in
doc/flow.rst, the block's use in a chip in doc/integration.rst.
