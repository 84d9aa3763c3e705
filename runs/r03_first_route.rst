First routed layout
===================

The flow from the grid to GDS on the complete design. Each problem below was
found in this run or in the sign-off checks run on its result, and the fix
is in the committed flow.

Grid. pdngen stopped with PDN-0178/0179 (Metal1 rails without a via stack):
its stripe offset is to the stripe's centre, so the Metal5 stripes lay over
rails and blocked their vias. The stripes are now centred half a row above a
VDD rail, at a pitch of whole row pairs. Cutting the grid out of the keep-out
removed the supply pins whole (PSM-0025) and left 42 off-grid markers; the
pins are rebuilt from the shapes outside the keep-out and the cut is snapped
to the manufacturing grid.

Layer RC. The platform's fitted values are five times the extracted
resistance of this block (2.5 against 0.44 ohm/um), and the kit LEF's
capacitance was 30 to 40% low, so global route showed +1.08 ns where the
extracted layout had -0.18 ns. The technology set-up now takes per-layer R
and C fitted to the extracted block; the correlation table (make
correlation) holds them within 2.1%.

Shift mode. A second read of the shift constraints in one session kept the
functional false paths, so shift hold was never repaired; it now has a stage
of its own, and the functional repairs no longer remove its cells (removal at
u_link_rst.first had been -0.26 ns at fast). Delay cells, barred from the
netlist, are allowed during hold repair only: shift hold took 9,583 buf_2
before and 1,708 cells after.

SRAM clocks. Some macros were hung on clk_link tree nets (WNS -5.4 ns); the
early clock now searches only the macro's own tree. The macro clocks land
0.43 to 0.87 ns ahead of their request registers.

History read pins. The filter-state macro sat exactly two halos below the
history macro's pin edge, so its read registers were placed hundreds of um
away: 13 read-data pins of u_hist1 drove up to 135 fF against the 64 fF limit,
and repairing them cost setup. A 40 um placement lane under the pin edge
cleared both:

==========================  ===============  ================
                            without lane     with lane
==========================  ===============  ================
electrical (sign-off)       13 pins failed   19 of 19 passed
setup slack, slow (ns)      +0.227           +1.231
hold slack, fast (ns)       +0.093           +0.098
==========================  ===============  ================

Result of the committed flow (5 minutes from synthesis, 4 threads):

==================  ==========  ========  ==========  ================================
stage               WNS (ns)    TNS       hold (ns)   notes
==================  ==========  ========  ==========  ================================
placement repair    +1.06       0.00      -0.64       ideal clocks
clock tree          +1.03       0.00      +0.10       2,463 hold cells
global route        +0.63       0.00      +0.10       no overflow
detailed route                                        0 markers, 0 antenna violations
ECO, extracted      +1.04       0.00      +0.09
==================  ==========  ========  ==========  ================================

The router leaves 25 markers among supplies and fill uncounted (first: a
short on Metal5); the sign-off's routing and drc checks judge them.
