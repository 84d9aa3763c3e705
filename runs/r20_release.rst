Release 1.2.1, run r20
======================

Run r20 is ``make signoff SIGNOFF_FLAGS="-j 14 --release"`` in a fresh clone
of commit 18e09dd with an empty build folder. make built every stage from
synthesis to the hand-off views, the sign-off ran with the release bars, and
the own checks, the spare cell check, the abstract comparison with 1.1, the
layout comparison with 1.2 and the hand-off set followed in the same make
call. It started at 21:18 UTC; the sign-off command ended at 23:51, after
about 134 minutes of checks on 15 cores. Commits after 18e09dd change
documents and records only.

Verdict
-------

The sign-off ended in SIGNOFF PASS with the release bars, with nothing on a
pending list::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    6 of 6 items passed, 80 s
    PASS  placement    3 of 3 items passed, 127 s
    PASS  bench        16 of 16 items passed, 162 s
    PASS  grid         7 of 7 items passed, 209 s
    PASS  antenna      1 of 1 items passed, 236 s
    PASS  equiv        6 of 6 items passed, 266 s
    PASS  crossings    8 of 8 items passed, 277 s
    PASS  coverage     3 of 3 items passed, 279 s
    PASS  macros       15 of 15 items passed, 585 s
    PASS  parasitics   3 of 3 items passed, 596 s
    PASS  electrical   28 of 28 items passed, 621 s
    PASS  slack        51 of 51 items passed, 631 s
    PASS  corners      15 of 15 items passed, 632 s
    PASS  exceptions   3 of 3 items passed, 1067 s
    PASS  constrained  26 of 26 items passed, 1068 s
    PASS  clocks       24 of 24 items passed, 1068 s
    PASS  sdc          33 of 33 items passed, 1069 s
    PASS  drc          3 of 3 items passed, 2258 s
    PASS  power        4 of 4 items passed, 2963 s
    PASS  rtl          7 of 7 items passed, 3224 s
    PASS  lvs          12 of 12 items passed, 3284 s
    PASS  ir           2 of 2 items passed, 4288 s
    PASS  routing      6 of 6 items passed, 5341 s
    PASS  mutants      2 of 2 items passed, 7940 s
    PASS  gatesim      24 of 24 items passed, 8214 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nprach_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults

=========================  ==================  ==================  =========================
Figure                     Release 1.2 (r15)   Release 1.2.1 (r20)  Bar
=========================  ==================  ==================  =========================
drawn mutants caught       25 of 30 (83.3%)    27 of 30 (90%)      26 of 30 (85%)
control mutants caught     16 of 20 (80%)      16 of 20 (80%)      14 of 20 (70%)
line coverage              97.8%               98.1% (1,638/1,669) 90%
branch coverage            94.7%               95.1% (713/750)     90%
bench runs, simulation     618 s               597 s               40 s (guide)
report latency (workload)  397,562 cycles      397,563 cycles      460,800
setup slack, slow corner   +1.118 ns           +1.118 ns           0
hold slack, fast corner    +0.108 ns           +0.108 ns           0
power on the workload      31.603 mW           31.603 mW           50.0 mW (goal)
=========================  ==================  ==================  =========================

Every gate-level run passed on the synthesized and the final netlist from
the sign-off's three random starts and from all ones, the four changed cases
included. runs/r20_mutants.rst gives the mutant result and the survivors.
The record check passed against runs/signoff.csv as committed; the latency
figure moved by one cycle, and a later ``--only bench --record`` renewed it
(see below).

Notes that the sign-off printed are those of run r15: rtl rests 686 of 35,065
compare points on 20,000 random cycles, equiv and rtl compare with scan_en at
0, drc ran without the kit's extra rules (a release of over 10,000 cells),
and power has no glitch power. The mutant check again could not try the
survivors for equivalence, because its prover cannot model the link FIFO's
storage (record r17); the bar is met without that.

Own checks, spare cells, abstract, layout and hand-off set
-----------------------------------------------------------

All passed in the same make call, which exited with status 0::

    scan_shift: pass in 3 s
    reset_x_layout: pass in 2 s
    reset_x_synth: pass in 2 s
    start_utilization: pass in 1 s
    size: pass in 5 s
    feeds: pass in 7 s
    own-checks: PASS
    spare cells: pass, 590 spares in place with tied inputs and open outputs
    spare-check: the open input was refused
    spare-check: PASS
    abstract-compare: PASS
    abstract-compare: the moved pin was refused
    PASS final.def identical byte for byte
    PASS final.gds identical record for record but for the dates
    PASS final.gds strmcmp finds no difference
    layout-compare: PASS
    layout-compare: the moved shape was refused
    views: PASS
    correlation: PASS

``make layout-compare`` rebuilt release 1.2 from commit 7271027 in a folder
of the build and compared its final DEF and GDS with this build's: the DEF
hashes to 5a77da75...49eb8d on both sides, and the GDS, with the writer's
dates masked in its 476 structures, to 7296dd36...bf4f59 on both sides. The
same script found this build equal to the files of 1.2's own release build
(the build of run r15). The hand-off timing reports give the same worst
slacks as r15's (func slow +1.013 ns setup, hold +0.094 ns at the fast
corner in capture), and the link clock's worst setup slack in func at the
slow corner is +6.100 ns, a link input port's path.

Afterwards ``signoff run signoff/nprach_bank.toml --only bench --record`` on
the same build renewed the one figure that moved, the workload's report
latency, from 397,562 to 397,563 core cycles in runs/signoff.csv (the runs
took 545 s there).
