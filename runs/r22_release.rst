Release 1.4, run r22
====================

Release 1.4 repairs two faults of release 1.3 at the ports (rows M1 and M2
of the design review table) and is a full layout of the RTL, which now holds
1.3's link overrun word too. Run r22 is its release run: ``make signoff
THREADS=8 SIGNOFF_FLAGS="-j 9 --release"`` in a fresh clone of commit
f94c905 with an empty build folder, started at 04:01 UTC on 2026-12-23. make
built the layout from synthesis to the GDS in about two minutes, ran the
sign-off with the release bars, and then the own checks, the spare cell
check, the abstract comparison with 1.1, the hand-off set and the reset
timing with its fault step.

Verdict
-------

There is none. The run was stopped at 06:16 UTC, 2 h 15 min after it
began, to leave the working session time to record it, while the sign-off's mutant check (28 of the
drawn mutants begun) and its gate-level runs were still going. On the
synthesized netlist all 48 gate-level runs (twelve cases from four starts)
had passed; on the final netlist 24 had passed, none had failed, and nine
were running, among them the four of reset_busy, which take about 80
minutes each there. The checks that had ended, as printed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    6 of 6 items passed, 45 s
    PASS  antenna      1 of 1 items passed, 125 s
    PASS  equiv        6 of 6 items passed, 179 s
    PASS  grid         7 of 7 items passed, 192 s
    PASS  placement    3 of 3 items passed, 195 s
    PASS  crossings    9 of 9 items passed, 286 s
    PASS  bench        16 of 16 items passed, 309 s
    PASS  parasitics   3 of 3 items passed, 1083 s
    PASS  electrical   28 of 28 items passed, 1083 s
    PASS  corners      15 of 15 items passed, 1084 s
    PASS  slack        51 of 51 items passed, 1084 s
    PASS  coverage     3 of 3 items passed, 1387 s
    PASS  drc          3 of 3 items passed, 1463 s
    PASS  lvs          12 of 12 items passed, 1696 s
    PASS  rtl          7 of 7 items passed, 1832 s
    PASS  constrained  26 of 26 items passed, 2415 s
    PASS  clocks       24 of 24 items passed, 2415 s
    PASS  exceptions   3 of 3 items passed, 2415 s
    PASS  sdc          33 of 33 items passed, 2415 s
    PASS  routing      6 of 6 items passed, 3734 s
    PASS  power        4 of 4 items passed, 3817 s
    PASS  macros       15 of 15 items passed, 4744 s

Not ended: mutants, gatesim, ir, goals, record, levels and faults. The
steps of make after the sign-off did not run in the release build. The own
checks, spare-check, abstract-compare, the hand-off set, reset-timing and
reset-timing-faults ran on the same layout in the working build instead,
whose final DEF equals the release build's byte for byte and whose GDS
equals it record for record but for the dates (flow/layout_compare.py).


The repairs
-----------

**Frame marks in link order (M1).** cfg_regs took the FRAME value and made
the shadow-to-active copy at mark_tick, and hop_schedule made the occasion
check and set busy there. hop_schedule raises mark_tick when carrier 0's
decimated sample of the mark reaches it, about 724 core cycles after the
mark is decoded, so packets decoded in between acted before the mark, and a
link reset in between cleared the alignment before the tick, so the
occasions that the mark started never existed and gave no word 49. cfg_regs
now registers the mark's sample (or the sample where a missing mark was due)
in step with its packet register, so the mark follows exactly the packets
decoded before it, and there takes the FRAME value, copies the settings of
every carrier that is not busy, and makes the occasion check on the settings
that the copy leaves active. A started carrier is busy from that cycle;
hop_schedule begins its group schedule at the mark's decimated sample as
before, and the shifter takes the channel and NCO word at the tick, so the
group timing and the NCO phase rule of the plan stay. Skip words of one mark
leave in one cycle. cfg_regs grows by 718 cells.

**Reset assertion at clock edges (M2).** A reset synchronizer passed its
input's assertion through at once, so a link reset falling just before a
clk_link edge that pushed a word cleared run, run_held and valid_q inside
the cycle, and write_bin, write_gray and the storage word's clock gate,
which only both resets clear, could take different values of push; the read
side and rst_core_n had the same fault. Every reset_sync now captures the
input at once in its first two flops and passes it through two clocked
stages, so a pulse of any length is seen and the registers take the reset
just after an edge, never from a flop that may be metastable. The link side
stops at the second clk_link edge after rst_link_n asserts, and release
comes at the fourth edge. rpt_valid alone still falls at once with
rst_core_n, through a fifth synchronizer without the clocked stages. The
model's window for words racing a link reset moved with it, and reset_link's
word in the reset's own cycle now repeats the default timing offset.

The synchronous assertion holds only if the reset tree clears the flops in
time for the registers behind them, which neither the flow nor the sign-off
timed, because the timer leaves the clear arcs out. The first layout of the
repaired RTL (commit b49466c, a release run of it was started and stopped)
missed those paths by up to -1.436 ns at the slow corner behind a reset
tree of about ten buffers (2.6 ns). The repairs at placement, after the tree
and in the ECO stage now time the clear arcs, with rst_core_n to rpt_valid
false there, which gives:

=====================  ==========  ========  =========  =========================================
Run                    Domain      Checked   Negative   Worst slack (ns)
=====================  ==========  ========  =========  =========================================
b49466c, setup, slow   clk_core    9,258     101        -1.436, fourth to u_hop/u_jobs.u_dft.sum_im[38]
b49466c, setup, slow   clk_link    52        0          +5.754
f94c905, setup, slow   clk_core    9,258     0          +0.303, fourth to u_eng/lanes[0].u_lane.product_low[25]
f94c905, setup, slow   clk_link    52        0          +5.750
f94c905, hold, fast    clk_core    9,253     0          +0.279
f94c905, hold, fast    clk_link    46        0          +0.819
=====================  ==========  ========  =========  =========================================

Checks seen to fail once
------------------------

Each new or changed check was run on a bad input and failed:

- reset_busy with the frame-mark episodes on the RTL of commit 5e8985a (1.3's
  RTL with its patch applied), bench built as for ``make bench-powerup``::

      BENCH FAIL word 1 is 18800000, expected 58800000
      ...
      BENCH FAIL 16 words received, 24 expected; next expected 18800000
      BENCH FAIL 16 failures in case reset_busy

  A copy of the model whose FRAME word decoded just after a mark still
  applied to it made the generator stop with 17 words instead of 24.
- ``make reset-assertion`` on the synthesized netlist of 5e8985a::

      FAIL  u_lfifo.write_gray[0] (clk_link, data): takes u_lfifo.run, which the reset from u_link_rst.second clears at any time, and that reset does not clear it
      FAIL  u_lfifo.word[0].u_gate.u_cell (clk_link, enable): takes u_lfifo.run, ...
      reset-assertion: 4607 registers take a flop that a reset clears without clearing them: FAIL

  On 1.4's netlist it finds none, and its own fault step refuses a copy
  whose link side takes the reset from the synchronizer's second stage.
- reset_link on the repaired RTL with the case's former 0x20 timing offset in
  the reset's own link cycle, which can now enter the FIFO::

      BENCH FAIL word 1 is 0487c680, expected 04854aac
      BENCH FAIL detection 0487c680: bin 15, preamble 1 delay is 10.00 bins

- ``python3 model/checks.py --inject link`` fails check link (the word in
  the reset's own cycle taken as sure).
- ``make reset-timing`` on the layout of b49466c, as in the table above, and
  ``make reset-timing-faults`` on every run, where both periods are cut.
- The correlation check stopped the first release attempt at commit 2d5bd5c:
  the flow's Metal5 capacitance estimate was 5.0% off the extracted block
  against the 5% limit. The estimate is now the fitted 0.126 fF/um.

Other stops
-----------

The attempt at 2d5bd5c also gave ``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``, because it asked
for --record together with --release. runs/signoff.csv was written by
``signoff run signoff/nprach_bank.toml --only
bench,size,placement,routing,slack,exceptions,constrained,power,record
--record`` on the same layout in the working build, committed, and then
compared by the release run.

Figures
-------

From the sign-off's recorded figures of this layout (runs/signoff.csv, the
working build's --record run) and the checks of r22:

=======================  ===============================  ==================
Figure                   1.4                              1.3 (r21)
=======================  ===============================  ==================
setup, func, slow        +0.959 ns, an SRAM's read data   +1.118 ns
hold                     +0.120 ns                        +0.101 ns
power on the workload    31.749 mW                        31.631 mW
synthesized cells        58,719                           58,380
placed cells             72,062                           70,583
cell area                1,330,750 um2                    1,309,950 um2
wire length              3.908 m                          3.861 m
report latency           397,563 core cycles              397,563
bench, simulation        474 s for twelve runs            287 s
=======================  ===============================  ==================

Own checks on the same layout (working build): own-checks PASS (scan shift
through 7 chains of 1,558 and one of 336 flops, the reset runs on both
netlists, start utilization, size, feeds, reset-assertion), spare-check
PASS (590 spares, all unused), abstract-compare PASS (equal to 1.1's, the
moved pin refused), reset-timing PASS and reset-timing-faults PASS.

Not run or not ended
--------------------

- The sign-off's mutants, gatesim (24 of 48 final-netlist runs left), ir,
  goals and record checks: no verdict for release 1.4.
- The whole ``bash .ci/run`` on this landing; CI's other eleven steps passed
  on a fresh clone of 7c844a4 in 284 s with model-checks as the step beside
  them.
- No hand run of any mutant on 1.4's RTL.

