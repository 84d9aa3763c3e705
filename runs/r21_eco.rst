Release 1.3's ECO, run r21
==========================

Run r21 is the ECO of release 1.3 and its sign-off. ``make signoff
SIGNOFF_FLAGS="-j 7 --release"`` ran in a fresh clone of commit bc3c058 with
an empty build folder: make built release 1.2.1 from synthesis to its GDS,
then the ECO (``make eco-final``: the patched copy in build/eco/src, its
synthesis, and flow/eco_overrun.tcl on 1.2.1's final database), ran the
sign-off of nprach_bank (release 1.2.1) and of nprach_bank_eco1 (release
1.3) side by side with the release bars, and then the own checks, the spare
cell check, the abstract comparison and the layout comparison of both, and
the hand-off set from the ECO. The make call started at 13:11 UTC on 2026-12-22; the two
sign-offs began at 13:13, after about two minutes of synthesis and layout
stages, and ended at about 17:07, after 14,040 s (1.2.1) and 13,959 s (ECO)
side by side on 15 cores, most of it the gate-level runs and the mutants.
The own checks and the comparisons of both passed after them. The hand-off
step then stopped with ``No rule to make target
'build/flow/correlation.rst', needed by 'handoff'``: the ECO's hand-off set
takes release 1.2.1's correlation tables, which nothing had built in a fresh
clone, so make signoff exited with an error after both sign-offs had passed.
Commit ad296fa gives the tables a rule of its own (Makefile only); in the
same release build, pulled to that commit, ``make FLOW_DIR=build/eco/flow
handoff`` built the tables and the hand-off set from the ECO's database,
which were unchanged, and its views check passed. Commit ad296fa changes
the Makefile's rules alone; the sign-off configurations, sources,
constraints and flow scripts are those of bc3c058.

The ECO plan (doc/eco_plan.rst) gives the logic, the cells, the nets and the
budget that the script follows; this record gives what the run built and what
the checks found.

Verdict
-------

Both sign-offs ended in SIGNOFF PASS with the release bars, with nothing on
a pending list. Their last lines, as printed (the whole logs are
build/signoff/nprach_bank.log and build/signoff/nprach_bank_eco1.log of the
release build)::

    SIGNOFF PASS nprach_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS nprach_bank_eco1: 31 passed; not applicable: rebuilt, levels, faults

The ECO's run, check by check, as printed::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  placement    3 of 3 items passed, 111 s
    PASS  crossings    9 of 9 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 208 s
    PASS  antenna      1 of 1 items passed, 229 s
    PASS  frozen       8 of 8 items passed, 268 s
    PASS  coverage     3 of 3 items passed, 382 s
    PASS  electrical   28 of 28 items passed, 397 s
    PASS  parasitics   3 of 3 items passed, 398 s
    PASS  corners      15 of 15 items passed, 400 s
    PASS  slack        51 of 51 items passed, 401 s
    PASS  exceptions   3 of 3 items passed, 563 s
    PASS  constrained  26 of 26 items passed, 563 s
    PASS  clocks       24 of 24 items passed, 563 s
    PASS  sdc          33 of 33 items passed, 563 s
    PASS  bench        16 of 16 items passed, 618 s
    PASS  lvs          12 of 12 items passed, 658 s
    PASS  drc          3 of 3 items passed, 1321 s
    PASS  grid         7 of 7 items passed, 1550 s
    PASS  rtl          7 of 7 items passed, 2095 s
    PASS  power        4 of 4 items passed, 3148 s
    PASS  routing      6 of 6 items passed, 3569 s
    PASS  macros       15 of 15 items passed, 4521 s
    PASS  ir           2 of 2 items passed, 5103 s
    PASS  mutants      2 of 2 items passed, 13392 s
    PASS  gatesim      24 of 24 items passed, 13959 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s

The goals of the ECO's configuration, as the run gives them: report latency
397,563 cycles (at most 460,800), die 4,077,300 um2 (at most 4,148,300),
cells added, removed, moved and resized 0 each (at most 0), workload power
31.631 mW (at most 50). The record check compared the run's figures with
those of runs/signoff.csv (commit bedac22) and passed 16 of 16.

Release 1.2.1's run gave r20's verdict: the same 30 checks passed, the
mutant check with the same survivors (runs/r21_mutants.rst), the bench with
the same report latency, and its final DEF is the one of r20 (sha256
5a77da75...49eb8d), equal to 1.2's (``make layout-compare``, below).

The gate-level runs of the ECO passed all twelve cases on both its
synthesized netlist and its final netlist, each from three random starts
and from all ones (24 of 24). The sign-off's bench on the ECO's RTL took
287 s of simulation in all against 280 s for 1.2.1's in the same run (the
guide is 40 s).

Spare cells used
----------------

31 spare cells of six groups on row 5 of the spare grid, six of them
flip-flops. Every other pin that the ECO joins belongs to a cell of release
1.2.1 that keeps its place, size and name. ``make spare-check
FLOW_DIR=build/eco/flow`` found 31 used with driven inputs and loads and 559
unused with tied inputs and open outputs, 53 groups untouched.

======  ============  ========================================================
Group   Cell          Function
======  ============  ========================================================
r05c02  flop_0        overrun_link, the flag in clk_link
r05c02  inv_0         ~full (from the FIFO's full compare u_lfifo/_0020_)
r05c02  nand2_0       ~(in_valid & run_held), delayed copies of the write enable's inputs
r05c02  nand2_1       ~(run & full)
r05c02  nor2_0        refused, the flag's next state
r05c02  and2_0        scan delay into the flag (both inputs on the chain net)
r05c02  mux2_0        scan delay into the flag (A0 and A1 on one net, S on its tie)
r05c02  inv_1         scan delay out of the flag
r05c02  nor2_1        scan delay out of the flag (both inputs on one net)
r05c02  buf_0         scan delay out of the flag, into hold12052
r05c03  flop_0        u_overrun_sync first stage
r05c04  flop_0        u_overrun_sync second stage
r05c06  flop_0        overrun_held
r05c06  mux2_0        overrun_held | synchronized flag
r05c06  and2_0        gated with accept (u_lfifo/_0010_)
r05c07  flop_0        overrun_sent
r05c07  and2_0        overrun_sent's next state
r05c07  inv_0         ~overrun_sent
r05c07  nand2_0       ~(overrun_held & ~overrun_sent)
r05c07  nor2_0        due: held, not sent, not waiting
r05c07  nor2_1        no mark or swap error
r05c07  nand2_1       ~take
r05c07  inv_1         take
r05c07  mux2_0        mark_slot = mark_error | take
r05c08  flop_0        global_overrun, on the global slot's gated clock
r05c08  nand2_0       ~waiting = ~(global_valid & global_overrun)
r05c08  inv_1         waiting
r05c08  nor2_1        leave: the slot's word goes to the report FIFO
r05c08  mux2_0        overrun_sent | leave
r05c08  nor2_0        ~code bit 0
r05c08  inv_0         code bit 0 (52 or 53) into u_rpt/_2192_.B1
======  ============  ========================================================

Each input taken off a spare left its tie cell in place, tied to the
group's inputs that are still unused.

Nets rerouted
-------------

The script touched 84 nets: the 31 spares' nets, the ties whose loads
changed, the six clock leaves and the reset and scan-enable nets that the new
flip-flops join, the five scan nets cut by the new chain positions, and the
release 1.2.1 nets that the new logic reads (u_lfifo/_0020_, _0010_,
net10627, net10977, net11033, _0812_, _0813_, net4146, u_rpt/fifo_used[3],
u_rpt/_0409_). It destroyed the wires of each that had them, routed them
again from an incremental global route, and let the detailed router move
neighbouring wires on Metal1 to Metal5. The router ended with 0 violations
and the antenna check with 0 violations (build/eco/flow/12_eco.log).

Frozen layout
-------------

The sign-off's frozen check compared the ECO's final database with release
1.2.1's (its start, build/flow/final.def of the same release build) and
passed 8 of 8: ports, pins, pin_order, outline, placement, base_layers,
TopVia1 and TopMetal1, 0 changes each. Its figures: 0 cells added, 0
removed, 0 moved, 0 resized, and 94 nets rerouted. ``python3
flow/route_diff.py build/flow/final.def build/eco/flow/final.def
build/eco/flow/12_eco.log`` on the release build compares the routing of
each net in the two final DEFs: 70,453 and 70,484 nets (31 new), 94 with
different routing, the script's 84 touched nets and ten others whose wires
the detailed router moved beside them (net370, net5767, net6861, net903,
u_cfg/_1446_, u_cfg/_1689_, u_cfg/_1719_, u_chan/stage_valid[4],
u_hop/_00484_, u_hop/u_schedule.count[3][3]). It stops with an error when a
file has no NETS section or the log no list of touched nets (seen once with
the two swapped).

Layers that changed
-------------------

``make layout-compare FLOW_DIR=build/eco/flow`` compared the ECO's GDS with
1.2.1's: 476 structures on both sides, and every layer below Metal1 equal
shape for shape (Activ, GatPoly, Cont, pSD, NWell, DigiBnd, SRAM, the diode
recognition layer, TEXT and the cell boundary). The metal and via layers
that changed, shapes and placements in the top cell taken out and put in:

========  ====  ====
Layer     Out   In
========  ====  ====
Metal1    190   172
Via1       82   121
Metal2    567   734
Via2      167   255
Metal3    357   648
Via3       26   120
Metal4     72   303
Via4       11    73
Metal5     22   140
========  ====  ====

TopVia1 and TopMetal1 hold the grid alone and did not change, and nothing is
drawn on TopMetal2.

Timing before and after
-----------------------

The sign-off's worst slack of each kind, mode and corner in the same release
run, release 1.2.1 before and the ECO after (``python3 flow/slack_compare.py
build/signoff/nprach_bank/report.json build/signoff/nprach_bank_eco1/report.json``
on the release build, in ns; "same path" where the worst endpoint is
1.2.1's):

=============================  =======  =======  ======  ==========================================================
Kind/mode/corner               Before   After    Change  Path after
=============================  =======  =======  ======  ==========================================================
setup/capture/fast_1p32V_m40C  +8.047   +8.047   +0.000  same path
setup/capture/slow_1p08V_125C  +6.937   +6.937   +0.000  same path
setup/capture/typ_1p20V_25C    +7.658   +7.658   +0.000  same path
setup/func/fast_1p32V_m40C     +3.893   +3.893   -0.000  same path
setup/func/slow_1p08V_125C     +1.118   +1.118   +0.000  same path
setup/func/typ_1p20V_25C       +3.281   +3.281   -0.000  same path
setup/shift/fast_1p32V_m40C    +28.551  +28.550  -0.001  same path
setup/shift/slow_1p08V_125C    +27.153  +27.145  -0.008  same path
setup/shift/typ_1p20V_25C      +28.048  +28.044  -0.004  same path
hold/capture/fast_1p32V_m40C   +0.108   +0.101   -0.006  u_lfifo/storage[0][1]$_DFF_P_/Q to spare_r05c02_flop_0/SCD
hold/capture/slow_1p08V_125C   +0.286   +0.286   -0.000  same path
hold/capture/typ_1p20V_25C     +0.177   +0.177   -0.000  same path
hold/func/fast_1p32V_m40C      +0.108   +0.101   -0.006  u_lfifo/storage[0][1]$_DFF_P_/Q to spare_r05c02_flop_0/SCD
hold/func/slow_1p08V_125C      +0.286   +0.286   -0.000  same path
hold/func/typ_1p20V_25C        +0.177   +0.177   +0.000  same path
hold/shift/fast_1p32V_m40C     +0.108   +0.101   -0.006  u_lfifo/storage[0][1]$_DFF_P_/Q to spare_r05c02_flop_0/SCD
hold/shift/slow_1p08V_125C     +0.286   +0.286   -0.000  same path
hold/shift/typ_1p20V_25C       +0.177   +0.177   -0.000  same path
=============================  =======  =======  ======  ==========================================================

flow/slack_compare.py stops on an item that it cannot read: given a copy of
the ECO's report with the text of setup/func/slow_1p08V_125C changed to
"1.118 nanoseconds", it exited with 1 and printed ``slack_compare:
/tmp/bad_report.json: unread item setup/func/slow_1p08V_125C: 1.118
nanoseconds``.

Setup in func is unchanged at +1.118 ns (an SRAM's read data). Shift setup
loses up to 8 ps on the same path; its cause was not traced. The worst hold
at the fast corner in every mode moves from +0.108 to +0.101 ns onto a new
path, the scan step from u_lfifo/storage[0][1], the flip-flop before the
overrun flag on chain 7, into the flag's scan input through the scan delay
gates of row E2; it stays above the specification's 0.05 ns.

The new paths, from the ECO script's own timing on its extraction of the
routed nets (build/eco/flow/12_eco.log; the flow's Liberty, not the
sign-off's), worst setup at the slow corner and worst hold at the fast one
through each new net:

======================  =====  ===========================================================  ========
Net                     Check  Path                                                         Slack
======================  =====  ===========================================================  ========
eco_overrun_link        setup  spare_r05c02_flop_0 (clk_link) to spare_r05c03_flop_0         +7.799
                               (clk_core), the synchronizer's bound of 8.68 ns
eco_overrun_link        setup  spare_r05c02_flop_0 to u_link/valid_q (the scan step)        +14.002
eco_overrun_link        hold   spare_r05c02_flop_0 to u_link/valid_q                        +0.090
eco_overrun             setup  spare_r05c06_flop_0 to u_rpt/u_global_gate                   +5.786
eco_overrun             hold   spare_r05c06_flop_0 to u_shift/operand_last                  +0.261
eco_mark_slot           setup  u_rpt/global_valid to u_rpt/u_global_gate                    +5.378
eco_mark_slot           hold   u_cfg/mark_error_q to u_rpt/global_mark                      +0.339
eco_overrun_take        hold   spare_r05c07_flop_0 to spare_r05c08_flop_0                   +0.290
eco_code_low            setup  u_rpt/global_valid to u_rpt/fifo_word[2].value[23]           +3.778
eco_code_low            hold   spare_r05c08_flop_0 to u_rpt/fifo_word[6].value[23]          +0.394
_0812_ (mark_error)     setup  u_cfg/mark_error_q to u_rpt/u_global_gate                    +5.663
_0812_ (mark_error)     hold   u_cfg/mark_error_q to u_cfg/carrier[4].shadow_channel[4]     +0.200
======================  =====  ===========================================================  ========

The script's worst slack over the whole block was +0.92 ns setup and +0.05 ns
hold; the sign-off's, with its own Liberty and extraction, +1.118 and +0.101
ns.

The long nets
-------------

The path from the link FIFO at the west edge to the global slot at the east
is cut by the new registers into pieces of at most 0.85 mm. The ECO script's
extraction at the slow corner with maximum RC gives for the longest of them
(the ECO plan, section The path from west to east):

=======================  ====================  ===========  ==========  =========
Net                      Driver                Length (um)  Cap. (pF)   Slew (ns)
=======================  ====================  ===========  ==========  =========
accept (u_lfifo/_0010_)  and2_1                845          0.125       0.79
mark_error (_0812_)      sdfrbpq_2             738          0.119       0.40
u_overrun_sync.second    sdfrbpq_1 (r05c04)    502          0.075       0.48
=======================  ====================  ===========  ==========  =========

Each lies below its driver's Liberty limit (0.30 pF for and2_1 and a drive-1
flip-flop's Q, 0.60 pF for sdfrbpq_2), so no spare buffer is used along the
path. The sign-off's electrical check on the
ECO passed 28 of 28 with the same worst pins as release 1.2.1 in every mode
and corner (slew 0.2698 ns at an SRAM clock pin against 0.5952 ns, load
38.04 fF at an SRAM output against 64 fF, fanout 8 against 8, at the slow
corner), so no new net is the worst of its kind.

Power, IR drop, DRC and LVS
---------------------------

- Workload power (the sign-off's power check, typ_1p20V_25C, mode func):
  31.631 mW against 31.603 mW for release 1.2.1 in the same run (+0.03 mW),
  within the goal of 50.0 mW; 22.81 mW internal, 8.80 mW switching, 0.019 mW
  leakage, 5.30 mW of it in the clock network.
- Static IR drop: 0.156% (1.87 mV) on VSS and 0.089% (1.06 mV) on VDD
  against 3% per rail, as release 1.2.1's.
- DRC: 0 violations of the 590 rules of the kit's deck run by the sign-off;
  the GDS holds every shape of the database. The kit's extra rules were not
  run, since the sign-off leaves them out for a release of over 10,000
  cells, and density was not checked (the sign-off's notes).
- LVS: 185,712 instances, 71,045 nets and 92 ports compared, 0 opens, 0
  shorts; the SRAMs are black boxes.
- Antenna: 0 nets over a rule; routing: 0 opens of 70,484 signal nets, 0
  shorts, 0 router violations, no net above Metal5, wire length 3,860,843 um
  against 3,854,880 um for 1.2.1 (+5,963 um).

Layout picture
--------------

runs/eco_routed.png (``make picture-eco``, flow/picture_eco.py) shows the
ECO's routed layout with the wires of the nets that the used spare cells
drive or read marked, from the spare groups r05c02 to r05c08 across the
middle of the core.

Own checks, spare cells, abstract, layout and hand-off set
-----------------------------------------------------------

All in the make call of the release build, on each final layout:

- Own checks (``make own-checks``): on the ECO, chains 0 to 7 of 1,531,
  1,532, 1,531, 1,532, 1,531, 1,537, 1,532 and 332 flip-flops, none
  inverted, and the scan shift simulation through every chain of the ECO's
  final netlist with 0 errors (chain 5: 4,612 shifts, chain 7: 997); the
  four-state run after reset on the final and the synthesized netlist of the
  ECO, 8,008 core cycles with rpt_valid and scan_out never unknown and the
  misplaced-mark word seen (1 of 1); utilization 53.9%, 58,380 synthesized
  cells against a ceiling of 96,000 (the requirement's 32,000 is not met,
  see the README); the supply feed model (182 VDD and 185 VSS points on the
  TopMetal1 stripes). The same checks passed on 1.2.1 with its chain
  lengths (chain 5: 1,532, chain 7: 331). PASS for both.
- Spare cells (``make spare-check``): on the ECO, 590 spares in place, 31
  used with driven inputs and loads, 559 unused with tied inputs and open
  outputs; on 1.2.1, 590 unused. PASS for both.
- Abstract (``make abstract-compare``): the ECO's LEF equals release 1.1's
  (built from commit 5851e0b): 2,472.320 by 1,649.180 um, 92 pins, 5 buses,
  obstructions on 5 layers. 1.2.1's too. PASS for both.
- Layout (``make layout-compare``): 1.2.1's final DEF equals 1.2's byte for
  byte (sha256 5a77da75...49eb8d) and its GDS record for record but for the
  dates. The ECO's GDS against 1.2.1's: see Layers that changed. PASS for
  both.
- Chain trace through spare gates (``make chain-trace-fault``, run once
  after the make call on the same build): PASS.
- Hand-off set (``make FLOW_DIR=build/eco/flow handoff``, commit ad296fa on
  the same build): the ECO's database, DEF, GDS, netlist, LEF, SDC of each
  mode, Liberty views of every mode and corner, SPEF of each corner, the
  timing reports and release 1.2.1's correlation tables; views check PASS.
  Its timing reports (the flow's Liberty, installed revision) give a worst
  setup slack of +1.013 ns in func at the slow corner, +6.925 ns in capture
  and +27.041 ns in shift, and a worst hold slack of +0.081 ns at the fast
  corner in every mode.

New checks, each seen to fail once
----------------------------------

Each new check of release 1.3 was run once on a bad input in a patched copy
and failed with the line given.

- The bench's new checks: the verification plan, section Link overrun
  (Checks seen to fail), gives each change made by hand in a scratch copy of
  the patched RTL and the failing lines, for example ``word 6 is 1a000000,
  expected 1a800000`` from delays with the flag never set.
- The layout comparison on a copy of the ECO's GDS with one shape of a cell
  below Metal1 moved, in the release build::

      gds_moved_shape: a BOUNDARY on layer 1/0 of sg13g2_nand2_2 moved one database unit in x, record at byte 1708844
      FAIL final.gds Activ.drawing 1/0: 1 shapes and 0 placements only in the reference, 1 and 0 only in the built layout, in sg13g2_nand2_2
      layout-compare: the moved shape was refused

- The spare cell check on a copy of the ECO's layout with one unused spare's
  input left open, in the release build::

      FAIL spare_r00c00_nand2_0 A floating
      spare cells: FAIL, 1 faults in 590 spares, 31 used
      spare-check: the open input was refused

- The chain trace on a copy of the ECO's layout with one input of a scan
  delay gate of chain 7 moved onto its group's tie cell, in the release
  build::

      spare_delay_tie: spare_r05c02_and2_0/B moved onto spare_r05c02_tielo_0_y in build/checks/faults/trace/final.def
      chain 7: broken after 15 flops
      chain_trace: refused

- The frozen check and the goals of cells added, removed, moved or resized
  are the sign-off's; they were not tried on a bad layout here, since the
  project does not test the sign-off's checks.

Review
------

A review of the interface, the plan and the ECO plan found six faults, rows
E1 to E6 of the design review table, each fixed before the ECO was routed:

- E1 (high): the held flag and overrun_sent were on the FIFO's pointer
  resets, which assert only with both resets; they are now on the core reset,
  and the held flag holds only while the core accepts. Covered by the delays
  and backpressure phases and by the sign-off's equiv and rtl on the ECO.
- E2 (high): the plan's pin table put the flag straight on the next scan
  input of chain 7; the script had the delay gates, and the table now lists
  them. Covered by the sign-off's hold slack and the scan shift through
  chain 7.
- E3 (medium): a waiting 53 replaced by a 51 or 52 with the report FIFO full
  was lost; overrun_sent is now set only when a 53 leaves the slot. Open: no
  bench run makes a 51 or 52 meet a waiting 53.
- E4 (low): a swap error in the overrun's cycle now goes first. No bench
  case puts a swap error in that cycle.
- E5 (low): the interface states that a link period under about 1.1 core
  periods can miss the one-cycle refusal; no run goes below the range.
- E6 (medium): the interface states the word and its outcomes.

