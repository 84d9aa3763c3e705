Runs
====

One row for each run that decided something; the record of each is beside
this table. Timing is at slow_1p08V_125C (setup) and the worst corner (hold),
in ns; area is the standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - r01_first_synthesis.rst
     - synthesis (estimate)
     - +0.15
     - 0
     - n/a
     - n/a
     - n/a
     - 1,033,390 (cells)
   * - r02
     - r02_first_placement.rst
     - placement repair
     - +1.06
     - 0
     - -0.64 (ideal clocks)
     - n/a
     - n/a
     - 2,040,227 (with macros)
   * - r03
     - r03_first_route.rst
     - extracted, after ECO
     - +1.04
     - 0
     - +0.09
     - 0
     - 0
     - 2,112,787 (with macros)
   * - r04
     - r04_signoff.rst
     - sign-off (extracted)
     - +0.851
     - 0
     - +0.083
     - 0
     - 0
     - 1,314,070 (cells)
   * - r05
     - r05_whole_signoff.rst
     - whole sign-off, fresh clone (SIGNOFF PASS)
     - +0.991
     - 0
     - +0.074
     - 0
     - 0
     - 1,310,278 (cells)
   * - r06
     - r06_drc_extra_rules.rst
     - drc with the deck's extra rules, release 1.0's GDS (PASS)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - r07
     - r07_release.rst
     - release 1.0, release bars (SIGNOFF PASS)
     - +0.991
     - 0
     - +0.074
     - 0
     - 0
     - 1,310,278 (cells)
   * - r08
     - r08_first_release_attempt.rst
     - release 1.1, first attempt, stopped (record file of 1.0)
     - +1.233
     - 0
     - +0.094
     - 0
     - 0
     - 1,312,717 (cells)
   * - r09
     - r09_record.rst
     - sign-off record renewed on the 1.1 layout
     - +1.233
     - 0
     - +0.094
     - 0
     - n/a
     - 1,312,717 (cells)
   * - r10
     - r10_release.rst
     - release 1.1, release bars (SIGNOFF PASS)
     - +1.233
     - 0
     - +0.094
     - 0
     - 0
     - 1,312,717 (cells)
   * - r11
     - r11_drc_extra_rules.rst
     - drc with the deck's extra rules, release 1.1's GDS (PASS)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - r12
     - r12_power_breakdown.rst
     - analysis of r10 (workload power 62.06 mW by unit and class)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r13
     - r13_power_estimates.rst
     - power estimates at placement and later: correlation on 1.1 and 1.2, four flow ideas judged
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r14
     - r14_record.rst, r14_breakdown_1.2.rst
     - sign-off record renewed on release 1.2's build (nine checks passed, 31.6 mW)
     - +1.118
     - 0
     - +0.108
     - 0
     - 0
     - 1,309,950 (cells)
   * - r15
     - r15_release.rst, r15_mutants.rst, r15_handoff_timing.rst, r15_spare_cells.rst
     - release 1.2, release bars (SIGNOFF FAIL: mutants 25 of 30, all else passed)
     - +1.118
     - 0
     - +0.108
     - 0
     - 0
     - 1,309,950 (cells)
   * - r16
     - r16_drc_extra_rules.rst
     - drc with the deck's extra rules, release 1.2's GDS (PASS)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - r17
     - r17_gate_test_pins.rst
     - RTL: every clock gate's test pin on scan_en, for the mutant prover that cannot model the link FIFO's storage (PASS, fault refused)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r18
     - r18_clock_driver_wires.rst
     - routed block of 1.2: register arrivals against the chip's clock driver, and the worst endpoints with 125 C wire resistance (worst +1.013 to +0.998 ns)
     - +0.998
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r19
     - r19_link_rate_resets.rst
     - RTL bench: the link clock's range and beyond it, words before a reset, power-up with the resets asserted before the first clock edge, each new check failed once on a changed copy
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r20
     - r20_release.rst, r20_mutants.rst
     - release run of 1.2.1 on a fresh clone (SIGNOFF PASS with the release bars, mutants 27 of 30), layout equal to 1.2's
     - +1.118
     - 0
     - +0.108
     - 0
     - 0
     - 1,309,950 (cells)
   * - r21
     - r21_eco.rst, r21_mutants.rst
     - release 1.3: the metal-only ECO on 1.2.1's routed database and the release run of 1.2.1 and 1.3 on a fresh clone (SIGNOFF PASS for both with the release bars, ECO mutants 27 of 30 and 17 of 20)
     - +1.118
     - 0
     - +0.101
     - 0
     - 0
     - 1,309,950 (cells)
   * - r22
     - r22_release.rst
     - release 1.4: the new full layout of the repaired RTL (commit f94c905) and its release run on a fresh clone, stopped after 25 checks without a verdict
     - +0.959
     - 0
     - +0.120
     - 0
     - 0
     - 1,330,750 (cells)
   * - r23
     - r23_drc_extra_rules.rst
     - the DRC deck's extra rules on release 1.4's GDS (0 markers)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - r24
     - r24_release.rst, r24_mutants.rst, r24_breakdown_1.4.rst
     - release run of 1.4 on a fresh clone of fd52f22 (SIGNOFF PASS with the release bars, mutants 27 of 30 and 17 of 20), layout equal to r22's
     - +0.959
     - 0
     - +0.120
     - 0
     - 0
     - 1,330,750 (cells)
