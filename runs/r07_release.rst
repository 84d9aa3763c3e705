Release 1.0, run r07
====================

Release 1.0 is the build of run r05: commit 5bf5e73, cloned afresh with an
empty build folder and built by ``make signoff`` (record r05, SIGNOFF PASS,
own checks and correlation passed). On that same build the sign-off ran again
with the release bars, ``signoff run signoff/nprach_bank.toml --release -j
13``, in 134 minutes, beside a run of its own that renewed runs/signoff.csv.
The verdict::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    6 of 6 items passed, 88 s
    PASS  placement    3 of 3 items passed, 89 s
    PASS  bench        16 of 16 items passed, 146 s
    PASS  grid         7 of 7 items passed, 236 s
    PASS  crossings    6 of 6 items passed, 278 s
    PASS  antenna      1 of 1 items passed, 280 s
    PASS  parasitics   3 of 3 items passed, 422 s
    PASS  electrical   19 of 19 items passed, 424 s
    PASS  slack        42 of 42 items passed, 464 s
    PASS  corners      12 of 12 items passed, 467 s
    PASS  coverage     3 of 3 items passed, 554 s
    PASS  equiv        6 of 6 items passed, 792 s
    PASS  constrained  19 of 19 items passed, 794 s
    PASS  clocks       16 of 16 items passed, 795 s
    PASS  exceptions   3 of 3 items passed, 795 s
    PASS  sdc          23 of 23 items passed, 796 s
    PASS  lvs          12 of 12 items passed, 2036 s
    PASS  macros       15 of 15 items passed, 2145 s
    PASS  power        4 of 4 items passed, 4255 s
    PASS  drc          3 of 3 items passed, 4288 s
    PASS  rtl          7 of 7 items passed, 4294 s
    PASS  routing      6 of 6 items passed, 4782 s
    PASS  ir           2 of 2 items passed, 5417 s
    PASS  gatesim      24 of 24 items passed, 7979 s
    PASS  mutants      2 of 2 items passed, 8003 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nprach_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of r05: setup slack +0.991 ns (func, slow), hold
slack +0.074 ns (shift, fast), report latency 397,563 core cycles, die area
4,077,300 um2, IR drop 0.078%, power 63.0 mW, 96 gate-level runs passed,
mutants 26 of 30 and 15 of 20. The hand-off set of the build is described in
doc/flow.rst (section Hand-off set), and runs/r05_handoff_timing.rst holds
excerpts of its timing reports; runs/correlation.rst holds its correlation
tables.

Open at the release: the deck's extra rules had no verdict (record r06), the
bench's runs take longer than the sign-off's guide (signoff/pending, row
bench_runtime), and two-state simulations from some random power-up values
give power values one or two steps off (verification document, section
Testbench).
