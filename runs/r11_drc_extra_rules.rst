Deck with its extra rules on release 1.1, run r11
=================================================

The sign-off leaves the kit's extra DRC rules out for a block over 10,000
cells. They ran once on the GDS of release 1.1 with ``signoff run
signoff/nprach_bank_extra_rules.toml --only drc``, a configuration that
differs from the main one only in extra_rules = true and a patience of 200,
with its own output folder. The GDS was streamed from the integration build,
whose final.def is the same file (sha256 8b1fd77b...) as that of the release
build (records r08 and r10).

The run started at 07:03 UTC, at the start of the session's sign-off work,
and ended with a verdict after 114 minutes of wall time and 259 minutes of
CPU time. The sign-off ran the extra deck in six parts side by side, which
took 1,154 to 6,281 s each and found no error::

    PASS  drc          3 of 3 items passed, 6848 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL nprach_bank_extra_rules (not signed off): 1 passed; not run: lock, design, ...

Each part's log ends with ``Number of DRC errors for maximum rule set: 0``.
The parts of the deck that the main configuration also runs wrote the same
reports as for release 1.0: no marker in the front-end rules, 202 markers of
M1.b and 4 of NW.b1, all within 1 um of the eight SRAM macros (counted from
the marker database against the macros' outlines in the DEF), which the
sign-off checks as black boxes and does not count.

Release 1.0's GDS passed the same deck (record r06), in 4 h 16 min on one
core.
