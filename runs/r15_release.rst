Release 1.2, run r15
====================

Run r15 is ``make signoff SIGNOFF_FLAGS="-j 14 --release"`` on the release
build of 1.2: a fresh clone with an empty build folder whose stages were built
at commit 5c755d7, brought to commit 7271027 (which adds the sign-off record
renewed on that build, record r14, and changes no stage's input). make found
every stage's inputs unchanged and rebuilt nothing, the sign-off ran with the
release bars, and the own checks, the spare cell check, the abstract
comparison and the hand-off set followed in the same make call. It started at
14:25 UTC; the sign-off command ended after 134 minutes on 15 cores and the
make call a few minutes later. From 14:29 the run of the deck's extra rules
(record r16) ran beside it at the lowest priority.

Verdict
-------

The sign-off ended in SIGNOFF FAIL with the release bars: 29 checks passed
and one failed, mutants, whose drawn set was caught at 25 of 30 (83.3%)
against the bar of 85% (26 of 30). The control draw passed at 16 of 20. The
power goal of 1.2 passed at 31.603 mW (at most 50.0). Release 1.2 is
therefore not signed off with the release bars; the mutant item stands in
tb/pending, and runs/r15_mutants.rst gives each survivor its cause::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    6 of 6 items passed, 104 s
    PASS  grid         7 of 7 items passed, 152 s
    PASS  placement    3 of 3 items passed, 175 s
    PASS  bench        16 of 16 items passed, 233 s
    PASS  coverage     3 of 3 items passed, 298 s
    PASS  antenna      1 of 1 items passed, 320 s
    PASS  crossings    8 of 8 items passed, 388 s
    PASS  equiv        6 of 6 items passed, 575 s
    PASS  parasitics   3 of 3 items passed, 707 s
    PASS  electrical   28 of 28 items passed, 710 s
    PASS  slack        51 of 51 items passed, 718 s
    PASS  corners      15 of 15 items passed, 719 s
    PASS  lvs          12 of 12 items passed, 1715 s
    PASS  rtl          7 of 7 items passed, 2688 s
    PASS  power        4 of 4 items passed, 2816 s
    PASS  exceptions   3 of 3 items passed, 2978 s
    PASS  constrained  26 of 26 items passed, 2978 s
    PASS  clocks       24 of 24 items passed, 2978 s
    PASS  sdc          33 of 33 items passed, 2979 s
    PASS  drc          3 of 3 items passed, 3245 s
    PASS  macros       15 of 15 items passed, 4094 s
    PASS  routing      6 of 6 items passed, 4394 s
    PASS  ir           2 of 2 items passed, 6638 s
    FAIL  mutants      1 of 2 items passed, 7908 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  gatesim      24 of 24 items passed, 8012 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL nprach_bank (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Notes that the sign-off printed: the bench's twelve runs took 618 s in all;
rtl rests 686 of 35,065 compare points (the FFT butterfly's sums among them)
on 20,000 random cycles and proves the rest; equiv and rtl compare with
scan_en at 0; the mutant check could not try survivors for equivalence,
because its prover cannot model a memory cell ($mem_v2) of the RTL; drc ran
without the kit's extra rules, as for every block over 10,000 cells; power
has no glitch power, the activity coming from a simulation without cell
delays.

Own checks, spare cells, abstract and hand-off set
--------------------------------------------------

All passed in the same make call::

    scan_shift: pass in 4 s         (eight chains, 1,531 to 1,532 and 331 flops)
    reset_x_layout: pass in 3 s
    reset_x_synth: pass in 2 s
    start_utilization: pass in 2 s  (0.523 at the start)
    size: pass in 6 s
    feeds: pass in 7 s
    own-checks: PASS
    spare cells: pass, 590 spares in place with tied inputs and open outputs
    spare-check: the open input was refused
    spare-check: PASS
    abstract-compare: PASS          (size, 92 pins, 5 buses, obstructions on 5 layers against 1.1's)
    abstract-compare: the moved pin was refused
    correlation: PASS
    views: PASS

The list of spare cells with their places is r15_spare_cells.rst. Both
measured results are inside their limits (runs/correlation.rst): the layer
RC used before routing lies within 2.7% of the values fitted to the extracted
block (Metal5 capacitance 4.1%), against 5%, and every stage margin covers
its loss. The hand-off timing reports are excerpted in
r15_handoff_timing.rst.

Figures
-------

==========================================  ==================  ==================  ==================
Figure                                      Limit or goal       1.1 (r10)           1.2 (r15)
==========================================  ==================  ==================  ==================
power on the workload (mW)                  50.0 (goal of 1.2)  62.1                31.6
setup slack, func, slow (ns)                >= 0                +1.233              +1.118
hold slack, worst of all modes, fast (ns)   >= 0                +0.094              +0.108
setup slack, capture, slow (ns)             >= 0                +6.045              +6.937
report latency (core cycles)                460,800             397,562             397,562
die area (um2)                              4,148,300           4,077,301           4,077,301
synthesized cells                           96,000              60,961              58,209
IR drop, VSS                                3%                  0.16%               0.16%
coverage, lines and branches                90%                 97.8%, 95.7%        97.8%, 94.7%
mutants, drawn and control                  85%, 70%            26 of 30, 15 of 20  25 of 30, 16 of 20
==========================================  ==================  ==================  ==================
