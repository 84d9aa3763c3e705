Release 1.1, first attempt, run r08
===================================

Commit 4d997f7 was cloned afresh, its build folder started empty, and
``make signoff SIGNOFF_FLAGS="-j 14 --release"`` built every stage and the
hand-off views and started the sign-off with the release bars. The routed
layout of this build is the one released as 1.1: its final.def is the same
file (sha256 8b1fd77b...) as that of the integration build on which the
deck's extra rules ran (record r11).

The clone was made when the commit was named a79e044. The history was then
rewritten only to put the tools notes of one commit into a commit of their
own; the rewritten commit 4d997f7 has the same tree (85d28a6f...), so the
build is that of 4d997f7, and likewise f4e0b63 became 5851e0b (record r10).

The run was stopped after about 75 minutes of the sign-off, with these items
passed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  placement    3 of 3 items passed, 104 s
    PASS  structure    6 of 6 items passed, 105 s
    PASS  grid         7 of 7 items passed, 208 s
    PASS  bench        16 of 16 items passed, 249 s
    PASS  equiv        6 of 6 items passed, 333 s
    PASS  coverage     3 of 3 items passed, 347 s
    PASS  crossings    8 of 8 items passed, 414 s
    PASS  antenna      1 of 1 items passed, 415 s
    PASS  electrical   28 of 28 items passed, 751 s
    PASS  parasitics   3 of 3 items passed, 756 s
    PASS  slack        51 of 51 items passed, 772 s
    PASS  corners      15 of 15 items passed, 772 s
    PASS  macros       15 of 15 items passed, 850 s
    PASS  exceptions   3 of 3 items passed, 1334 s
    PASS  constrained  26 of 26 items passed, 1341 s
    PASS  clocks       24 of 24 items passed, 1350 s
    PASS  sdc          33 of 33 items passed, 1351 s
    PASS  rtl          7 of 7 items passed, 3679 s
    PASS  lvs          12 of 12 items passed, 3746 s
    PASS  routing      6 of 6 items passed, 4223 s

It was stopped because its record check could not pass. The commit still
held runs/signoff.csv of release 1.0, and the record check holds the run's
main figures to that file within 2% (2% of the period for a slack). The 1.1
layout moves several of them by design: setup slack from +0.991 to
+1.233 ns (0.24 ns against 0.17 ns allowed), the exceptions from 12 to 21 and
the timed endpoints from 50,538 to 82,606 with the capture mode, and the wire
length by 2.2%. The file was renewed first (record r09), and the sign-off
with the release bars ran again on this same build (record r10).
