Sign-off record of release 1.1, run r09
=======================================

runs/signoff.csv holds the figures that the sign-off's record check compares
every run with. It was renewed on the 1.1 layout by
``signoff run signoff/nprach_bank.toml --record --only
bench,size,placement,routing,power,slack,sdc,exceptions,constrained -j 4``,
the checks that give its figures, in 54 minutes. The layout was that of the
integration build, whose final.def is the same file as that of the release
build (records r08 and r10). All nine checks passed::

    PASS  size         2 of 2 items passed, 29 s
    PASS  bench        16 of 16 items passed, 611 s
    PASS  placement    3 of 3 items passed, 783 s
    PASS  slack        51 of 51 items passed, 1718 s
    PASS  routing      6 of 6 items passed, 2101 s
    PASS  exceptions   3 of 3 items passed, 2284 s
    PASS  constrained  26 of 26 items passed, 2285 s
    PASS  sdc          33 of 33 items passed, 2285 s
    PASS  power        4 of 4 items passed, 3260 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared

=============================  ============  ============
Figure                         1.0 (r05)     1.1
=============================  ============  ============
setup slack (ns)               +0.991        +1.233
hold slack (ns)                +0.074        +0.094
report latency (core cycles)   397,563       397,562
cell area (um2)                1,310,278     1,312,717
wire length (um)               3,940,528     3,853,284
power on the workload (mW)     63.0          62.1
timed endpoints                50,538        82,606
exceptions                     12            21
excepted endpoints             112           200
synthesized cells              60,961        60,961
die area (um2)                 4,077,301     4,077,301
=============================  ============  ============

The report latency moved by one cycle because the bench now releases and
asserts both resets once after power-up, which shifts the core clock's phase
at the first link cycle by half a period. The endpoints and exceptions grew
with the capture mode, whose scan-enable tree and crossing bounds are timed.
