Deck with its extra rules, run r06
==================================

The sign-off leaves the kit's extra DRC rules out for a block over 10,000
cells. They were run once on the final GDS with ``signoff run
signoff/nprach_bank_extra_rules.toml --only drc``, a configuration that
differs from the main one only in extra_rules = true and a patience of 40
instead of 4, with its own output folder. The GDS was a copy of the routed
block that r05 rebuilt from its fresh clone; the two files differ only in the
date records of the GDS, every other record is equal.

The run started at 22:31 UTC, shortly before r05, and ended at 02:47 UTC
with a verdict, after this record had first been written without one: 4 h
16 min of wall time, of which the extra deck (sg13g2_maximal.drc, flat on one
core, 7.3 GB at its end) took 14,731 s. Its lines from the run's log:

::

    PASS  drc          3 of 3 items passed, 15378 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL nprach_bank_extra_rules (not signed off): 1 passed; not run: lock, design, ...

and from the extra deck's own log: ``Number of DRC errors for maximum rule
set: 0``. The GDS of release 1.0 therefore passes the deck with its extra
rules.

The parts of the deck that the main configuration also runs wrote the same
reports as in r05: no marker in the front-end rules, 202 markers of M1.b
(Metal1 spacing) and 4 of NW.b1 (N-well spacing). All 206 lie within 1 um of
the eight SRAM macros, which the sign-off checks as black boxes, and the
sign-off's drc check counts none of them (r05: drc 3 of 3 items passed,
drc_violations 0).
