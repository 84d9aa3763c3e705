Runs
====

One row for each run that decided something; the record of each is beside
this table. Timing is at slow_1p08V_125C (setup) and the worst corner (hold),
in ns; area is the standard-cell area in um2.

=====  ==========================  ==================  =======  =====  ======  ========  =====  =========
Run    Record                      Stage reached       WNS      TNS    Hold    Overflow  DRC    Area
=====  ==========================  ==================  =======  =====  ======  ========  =====  =========
r01    r01_first_synthesis.rst     synthesis           +0.15    0      n/a     n/a       n/a    1,033,390
                                   (estimate)
r02    r02_first_placement.rst     placement repair    +1.06    0      -0.64   n/a       n/a    2,040,227
                                                                       (ideal)                  (with
                                                                                                macros)
r03    r03_first_route.rst         extracted, ECO      +1.04    0      +0.09   0         0      2,112,787
                                                                                                (with
                                                                                                macros)
=====  ==========================  ==================  =======  =====  ======  ========  =====  =========
