Release 1.4, run r24
====================

Run r24 is the release run of release 1.4: ``make signoff THREADS=8
SIGNOFF_FLAGS="-j 14 --release"`` in a fresh clone of commit fd52f22 with an
empty build folder, started at 06:39 UTC on 2026-12-23. Commit fd52f22
differs from f94c905, the layout of record r22, in documents, records, the
layout picture and one comment of checks/reset_timing.tcl only, so it builds
the same layout: its final DEF equals the working build's of f94c905 byte
for byte (cmp). make built the layout from synthesis to the GDS in about two
minutes; the sign-off ran from 06:41 to 09:05 UTC (2 h 24 min on 15 cores),
and the own checks, the spare cell check, the abstract comparison with 1.1,
the hand-off set, the reset timing and its fault step followed in the same
make call.

Verdict
-------

The sign-off ended in SIGNOFF PASS with the release bars, with nothing on a
pending list, as printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  placement    3 of 3 items passed, 65 s
    PASS  crossings    9 of 9 items passed, 148 s
    PASS  antenna      1 of 1 items passed, 159 s
    PASS  bench        16 of 16 items passed, 222 s
    PASS  parasitics   3 of 3 items passed, 270 s
    PASS  electrical   28 of 28 items passed, 272 s
    PASS  corners      15 of 15 items passed, 274 s
    PASS  slack        51 of 51 items passed, 274 s
    PASS  grid         7 of 7 items passed, 305 s
    PASS  equiv        6 of 6 items passed, 334 s
    PASS  constrained  26 of 26 items passed, 416 s
    PASS  exceptions   3 of 3 items passed, 416 s
    PASS  clocks       24 of 24 items passed, 416 s
    PASS  sdc          33 of 33 items passed, 418 s
    PASS  coverage     3 of 3 items passed, 421 s
    PASS  rtl          7 of 7 items passed, 1511 s
    PASS  drc          3 of 3 items passed, 2110 s
    PASS  routing      6 of 6 items passed, 2247 s
    PASS  lvs          12 of 12 items passed, 2577 s
    PASS  power        4 of 4 items passed, 2943 s
    PASS  macros       15 of 15 items passed, 4369 s
    PASS  ir           2 of 2 items passed, 4476 s
    PASS  mutants      2 of 2 items passed, 7314 s
    PASS  gatesim      24 of 24 items passed, 8638 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nprach_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults

=========================  ====================  ====================  =========================
Figure                     Release 1.3 (r21)     Release 1.4 (r24)     Bar
=========================  ====================  ====================  =========================
drawn mutants caught       27 of 30 (90%)        27 of 30 (90%)        26 of 30 (85%)
control mutants caught     17 of 20 (85%)        17 of 20 (85%)        14 of 20 (70%)
line coverage              98.2%                 98.6% (1,673/1,697)   90%
branch coverage            95.1%                 96.1% (733/763)       90%
bench runs, simulation     287 s                 486 s                 40 s (guide)
report latency (workload)  397,563 cycles        397,563 cycles        460,800
setup slack, slow corner   +1.118 ns             +0.959 ns             0
hold slack                 +0.101 ns             +0.120 ns             0
static IR drop             0.16% VSS, 0.09% VDD  0.149% VSS (1.79 mV),  3% per rail
                                                 0.074% VDD (0.89 mV)
power on the workload      31.631 mW             31.749 mW             50.0 mW (goal)
=========================  ====================  ====================  =========================

Every gate-level run passed, twelve cases on the synthesized and on the
final netlist, each from the sign-off's three random starts and from all
ones (96 runs). On the final netlist the simulator ran at 13 to 14 us of
simulated time per second, so reset_busy (60.1 ms) took 4,188 to 4,275 s a
start, ghost about 51 minutes and reset_link about 30; on the synthesized
netlist reset_busy took 208 to 233 s. The record check passed against runs/signoff.csv as committed,
every figure equal to the recorded one to the digits written there (cell
area 1,330,749.9 um2 against the recorded 1.33075e+06). runs/r24_mutants.rst gives the mutant result and the survivors.

Notes that the sign-off printed, as in run r22 where both ran: rtl rests 545
of 35,635 compare points on 20,000 random cycles, and equiv and rtl compare
with scan_en at 0 without the scan outputs; drc ran without the kit's extra
rules (a release of over 10,000 cells; record r23 ran them on the same GDS
with 0 markers) and did not check density; the router's checker skips some
LEF58_ENCLOSURE rules; power has no glitch power; ir is static with ideal
supplies at the 182 VDD and 185 VSS feed points; rst_core_n and rst_link_n
are timed by set_max_delay alone. The bench noted that its runs took 486 s
against its guide of 40 s.

Steps after the sign-off
------------------------

In the same make call, on the release build:

- own-checks PASS: scan chains 7 x 1,558 and 336 flops, not inverted, and
  a shift simulation of the final netlist through every chain with 0
  errors; the reset runs on the layout's and the synthesized netlist
  (8,008 core cycles, no unknown rpt_valid or scan_out, the misplaced mark
  word seen); start utilization 0.527; size (58,719 synthesized cells under
  the ceiling of 96,000); 182 of 182 VDD and 185 of 185 VSS feed points;
  reset-assertion (0 registers).
- spare-check PASS: 590 spares in 59 groups, 0 used; its fault step refused
  a spare with an open input.
- abstract-compare PASS against release 1.1's abstract, rebuilt from its
  commit (2,472.320 by 1,649.180 um, 92 pins, 5 buses, obstructions on 5
  layers); its fault step refused rpt_valid moved by 0.840 um.
- handoff: the views check PASS (90 signal ports and 2 supplies, every
  Liberty view of the func, shift and capture modes at three corners, the
  SPEF of each corner, the GDS, netlist and resolved SDC files), make
  correlation PASS (runs/correlation.rst holds its tables: layer RC within
  2.5%, every stage's loss covered by its margin), and the hand-off timing
  reports, whose summaries read::

      mode     corner            worst setup (ns)  worst hold (ns)
      func     slow_1p08V_125C   +0.772            +0.268
      func     typ_1p20V_25C     +2.891            +0.170
      func     fast_1p32V_m40C   +3.646            +0.102
      shift    slow_1p08V_125C   +26.937           +0.268
      shift    fast_1p32V_m40C   +28.483           +0.102
      capture  slow_1p08V_125C   +6.962            +0.268
      capture  fast_1p32V_m40C   +8.059            +0.102

  The hand-off reports time with the kit's installed Liberty, the sign-off
  with its own copies of an earlier revision, so their setup figures differ
  (+0.772 against +0.959 ns at the slow corner).
- reset-timing PASS with the clear arcs timed: clk_core setup +0.303 ns
  at slow_1p08V_125C (9,258 endpoints, from u_core_rst.synchronous.fourth
  through u_eng/twiddle_sin[2]'s clear to u_eng/lanes[0].u_lane.product_low[25]),
  clk_link setup +5.750 ns (52 endpoints), clk_core hold +0.279 ns and
  clk_link hold +0.819 ns at fast_1p32V_m40C. The 20 endpoints reached
  from the reset input ports are counted and not judged, since those paths
  are the asynchronous crossing itself; the worst of them reads -3.128 ns
  at rpt_valid, which rst_core_n clears at once by design and which nothing
  times (README, Status).
- reset-timing-faults PASS: with both periods cut, the check failed as it
  must (clk_core setup -4.037 ns, clk_link -1.828 ns).

make ended at 09:18 UTC, 2 h 39 min after the clone, with no failed step.
Afterwards ``make power-breakdown SIGNOFF_RUN=build/signoff/nprach_bank`` on
the release build wrote runs/r24_breakdown_1.4.rst: 31.749 mW, of which the
channelizer takes 23.545 mW, and 10,827 of the 11,242 flip-flops behind one
of 199 clock gates.

Not run in this release run: the DRC deck's extra rules (record r23 on the
same GDS) and any hand run of a mutant. The CI script ran apart, on a fresh
clone of commit c452ed5 (this record's documents commit) with an empty
build folder, an empty HOME and only PATH and PDK_ROOT set: 12 of 12 steps
passed in 1,092 s, the sign-off's function checks (lock, design, bench,
coverage and mutants) beside the others.
