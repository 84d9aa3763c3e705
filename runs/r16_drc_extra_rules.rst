Deck with its extra rules on release 1.2, run r16
=================================================

The sign-off leaves the kit's extra DRC rules out for a block over 10,000
cells. They ran once on the GDS of the release build of 1.2 (the same
build folder as records r14 and r15, final.gds sha256 2489c3f4e2328524...)
with ``signoff run signoff/nprach_bank_extra_rules.toml --only drc -j 6``, a
configuration that differs from the main one only in extra_rules = true and
a patience of 200, with its own output folder, at the lowest scheduling
priority beside the release run r15.

The run started at 14:29 UTC and ended with a verdict after 10,860 s (181
minutes) of wall time, most of it shared with run r15. The sign-off ran the
extra deck in six parts side by side, which took 1,130 to 9,850 s each, and
each part's log ends with ``Number of DRC errors for maximum rule set: 0``::

    PASS  drc          3 of 3 items passed, 10860 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL nprach_bank_extra_rules (not signed off): 1 passed; not run: lock, design, ...

Release 1.1's GDS passed the same deck in 114 minutes on an otherwise idle
machine (record r11).
