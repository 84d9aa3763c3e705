Sign-off record of release 1.2, run r14
=======================================

runs/signoff.csv holds the figures that the sign-off's record check compares
every run with. It was renewed on the release build of 1.2 (a fresh clone
with an empty build folder, whose stages were built at commit 5c755d7; no
later commit changes a stage's input) by ``signoff run
signoff/nprach_bank.toml --record --only
bench,size,placement,routing,power,slack,sdc,exceptions,constrained -j 6``,
the checks that give its figures, in 48 minutes beside another sign-off run
on the same build. All nine checks passed::

    PASS  size         2 of 2 items passed, 26 s
    PASS  placement    3 of 3 items passed, 117 s
    PASS  bench        16 of 16 items passed, 245 s
    PASS  slack        51 of 51 items passed, 683 s
    PASS  exceptions   3 of 3 items passed, 1058 s
    PASS  constrained  26 of 26 items passed, 1059 s
    PASS  sdc          33 of 33 items passed, 1059 s
    PASS  routing      6 of 6 items passed, 1507 s
    PASS  power        4 of 4 items passed, 2871 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared

The bench's twelve runs took 595 s in all (the sign-off's note), against 269
to 466 s for release 1.1.

=============================  ============  ============
Figure                         1.1 (r09)     1.2
=============================  ============  ============
setup slack (ns)               +1.233        +1.118
hold slack (ns)                +0.094        +0.108
report latency (core cycles)   397,562       397,562
cell area (um2)                1,312,717     1,309,950
wire length (um)               3,853,284     3,854,880
power on the workload (mW)     62.1          31.6
timed endpoints                82,606        82,970
exceptions                     21            23
excepted endpoints             200           244
synthesized cells              60,961        58,209
die area (um2)                 4,077,301     4,077,301
=============================  ============  ============

The worst setup path moved from the engine lane's product to the read data
of hop bank 1 (u_hop/u_bank1.u_macro/A_DOUT[55] to rdata_q[55]), whose read
register now loads behind its own clock gate in the cycle after a read. The
two new exceptions are the shift mode's hold cuts between the clocks. The
cell area includes the 590 spare cells and their ties.

The sign-off's power of 31.603 mW breaks down by unit and class in
r14_breakdown_1.2.rst (``make power-breakdown SIGNOFF_RUN=<this run's
folder>``): flip-flops 12.09, clock tree 4.87, clock gates 0.42,
combinational 7.60, SRAMs 6.60 and leakage 0.02 mW. 10,661 of the 11,052
clocked flip-flops (96.5%) sit behind one of the 191 gates, against 55.4% in
1.1, and their clock pins run at 14.2% of the free clock on the mean (55.7%
in 1.1). The 826 spare and tie cells leak 0.14 uW.
