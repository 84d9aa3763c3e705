Deck with its extra rules on release 1.4, run r23
=================================================

The sign-off leaves the kit's extra DRC rules out of a release run of a block
over 10,000 cells, so they run on their own on the layout that is handed
off. Run r23 ran them on release 1.4's GDS with ``signoff run
signoff/nprach_bank_extra_rules.toml --only drc -j 6``, the configuration
that differs from the main one only in extra_rules = true and a patience of
200, into an output folder of its own and at a lower scheduling priority
beside the sign-off runs of the same layout.

The GDS was final.gds of the project's working build of commit ab1569b,
whose sources, constraints and flow equal those of release 1.4's commit
f94c905 (the two commits after it change the Makefile's sign-off steps, the
documents and runs/signoff.csv), and the release build of run r22 rebuilt
the same layout. ``python3 flow/layout_compare.py`` on the two builds::

    PASS final.def identical byte for byte
    PASS final.gds identical record for record but for the dates
    PASS final.gds strmcmp finds no difference
    layout-compare: PASS

The run started at 03:28 UTC on 2026-12-23 and ended with a verdict after
2,588 s (43 minutes). The sign-off ran the extra deck in six parts side by
side, and each part's log ends with ``Number of DRC errors for maximum rule
set: 0``::

    PASS  drc          3 of 3 items passed, 2588 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL nprach_bank_extra_rules (not signed off): 1 passed; not run: lock, design, ...

Release 1.3's ECO, which rerouted 94 nets of release 1.2.1 on Metal1 to
Metal5, was never checked against the extra rules (record r21 ran the
default deck alone); 1.4 replaces that layout. Releases 1.0, 1.1 and 1.2
passed the same deck on their own GDS (records r06, r11 and r16). Density is
not checked by this run, as in those.
