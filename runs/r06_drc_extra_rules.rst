Deck with its extra rules, run r06
==================================

The sign-off leaves the kit's extra DRC rules out for a block over 10,000
cells. They were run once on the final GDS with ``signoff run
signoff/nprach_bank_extra_rules.toml --only drc``, a configuration that
differs from the main one only in extra_rules = true and a patience of 40
instead of 4, with its own output folder. The GDS was a copy of the routed
block that r05 rebuilt from its fresh clone; the two files differ only in the
date records of the GDS, every other record is equal.

The run started shortly before r05 and was still running, without a
verdict, about five and a half hours later, when the work stopped. Its other
parts had ended. The extra deck (sg13g2_maximal.drc) runs flat on one core,
and had used 190 minutes of CPU time and 7.3 GB of memory after three and a
half hours. Its verdict
stays open. The next run of it should start at the beginning of a session,
alone on the machine.

The parts of the deck that the main configuration also runs wrote the same
reports as in r05: no marker in the front-end rules, 202 markers of M1.b
(Metal1 spacing) and 4 of NW.b1 (N-well spacing). All 206 lie within 1 um of
the eight SRAM macros, which the sign-off checks as black boxes, and the
sign-off's drc check counts none of them (r05: drc 3 of 3 items passed,
drc_violations 0).
