ECO plan for release 1.3
========================

Release 1.3 adds the link overrun word (status code 53) to release 1.2.1 as a
change on the metal layers alone. Its function is specified in the interface
(Link rate, Report stream, Where requests meet, Reset of one domain). The
change is built from the spare cells that release 1.2 placed in 59 groups of
ten (integration notes, Spare cells), and every cell of release 1.2.1 stays
where it is, with its size and name. Only wires and vias on Metal1 to Metal5
change, so the masks below Metal1 are those of release 1.2.1.

The RTL change is the patch ``eco/rtl.patch`` on release 1.2.1's RTL, and the
constraints change is ``eco/constraints.patch``. The ECO script
``flow/eco_overrun.tcl`` makes the same logic from spare cells on release
1.2.1's final database. The sign-off's equivalence check then compares the
routed netlist with the synthesized patched RTL.

Logic
-----

A packet word that arrives while the link FIFO runs and is full is refused.
The refusal is seen in clk_link, where it happens, because the link side
compares its write pointer with a read pointer that is two link cycles old. A
core-side view of a full FIFO would miss a word refused just beyond the fast
edge while the core never counts eight words.

========================  ==========  ============  ========================================================
Register                  Clock       Reset         Next state
========================  ==========  ============  ========================================================
overrun_link              clk_link    pointer       in_valid & run & run_held & full
u_overrun_sync.first      clk_core    pointer       overrun_link
u_overrun_sync.second     clk_core    pointer       u_overrun_sync.first
overrun_held              clk_core    core          accept & (overrun_held | u_overrun_sync.second)
overrun_sent              clk_core    core          overrun_held & (overrun_sent | (global_leave & global_overrun))
global_overrun            global_clk  core          take
========================  ==========  ============  ========================================================

The pointer resets are asserted only while both resets are asserted
together, so they clear the flag's first three registers at power-up alone.
overrun_held is cleared by a core reset and whenever the core does not accept
from the FIFO (accept = ready & run_core), which covers the flush after a link
reset alone and the handshake after a core reset. A refusal still in the
synchronizer when a reset ends therefore can't set it. overrun_link itself
falls one link cycle after run does.

The global slot takes the word as it takes a misplaced mark:

    waiting = global_valid & global_overrun
    take = overrun_held & ~overrun_sent & ~waiting & ~mark_error & ~swap_error
    mark_slot = mark_error | take

mark_slot takes the place of mark_error everywhere in the slot (clock gate
enable, global_valid, global_mark, global_low), and global_overrun turns code
52 into 53, which differs in bit 0 (bit 23 of the word). A mark or a swap
error in the same cycle goes first, and the overrun takes the slot in the
next cycle. overrun_sent is set only when a code 53 word leaves the slot for
the report FIFO. While the FIFO is full, a later 51 or 52 can replace a
waiting 53, and the 53 takes the slot back in the next cycle with bit 14 set,
so the word is never lost to another global word.

overrun_link holds a refusal for one link cycle and is not a held flag. A held
flag in clk_link would time its own feedback against the link clock's hold
uncertainty of 0.49 ns, which takes about 0.3 ns of delay cells that the
spare groups don't have near the FIFO. The core side holds the flag instead.
A pulse of one link period is sampled by at least one core clock edge
whenever the link period exceeds a core period by the flip-flop's setup and
hold window (about 1.1 core periods). Every link period of the interface's
range (1.75 to 2.0 core periods) and the bench's excursion at 1.5 core
periods leave more than 4 ns. Consecutive refusals keep the pulse high.

Spare cells used
----------------

Six groups on row 5 of the spare grid carry the change from the link FIFO at
x = 560 um to the global slot at x = 1,880 um. Places are the cells' lower
left corners from the spare cell list of record r15.

======  ==================  ======================================================
Group   Place (um)          Cells and function
======  ==================  ======================================================
r05c02  564, 1,157          overrun_link (flop_0); refused = nor2_0(nand2_0(in_valid,
                            run_held), nand2_1(run, inv_0(~full))); scan delay:
                            and2_0 and mux2_0 ahead of the flip-flop, inv_1,
                            nor2_1 and buf_0 after it
r05c03  774, 1,157          u_overrun_sync.first (flop_0)
r05c04  983, 1,157          u_overrun_sync.second (flop_0)
r05c06  1,402, 1,153        overrun_held (flop_0); mux2_0 holds it, and2_0 gates it
                            with accept
r05c07  1,609, 1,149        overrun_sent (flop_0) and its next state (and2_0);
                            take = inv_1(nand2_1(nor2_0(nand2_0(held,
                            inv_0(sent)), waiting), nor2_1(mark_error,
                            swap_error))); mark_slot = mux2_0(S mark_error,
                            A0 take, A1 mark_error)
r05c08  1,817, 1,157        global_overrun (flop_0); waiting = inv_1(nand2_0(
                            global_valid, global_overrun)); leave =
                            nor2_1(~waiting, fifo_used[3]); sent | leave =
                            mux2_0; code bit 0 = inv_0(nor2_0(u_rpt/_0409_,
                            global_overrun))
======  ==================  ======================================================

The group r05c02 is used in full and r05c07 in all but buf_0. r05c03 and
r05c04 leave nine cells, r05c06 seven and r05c08 three, and 53 groups are
untouched. Each input taken off a spare leaves its tie cell in place, tied to
the spare inputs that are still unused.

Nets cut and joined
-------------------

=======================================  ==========================================
Pin                                      Moves from / to
=======================================  ==========================================
_0960_/A, rebuffer6415/A,                mark_error (net _0812_ of
u_rpt/_1697_/A, u_rpt/_2131_/A1          u_cfg/mark_error_q) to mark_slot; the scan
                                         path of _0812_ stays
u_rpt/_2192_/B1                          u_rpt/_0409_, which is
                                         ~(global_valid & global_mark), to code bit 0
hold12052/A                              net10828 (the output of hold12051) to
                                         the flag's scan delay after the flag
SCD of u_chan/stage_last[2],             the previous flip-flop's scan net to the
u_cfg/mark_error_q,                      new flip-flop's Q
u_shift/operand_last,
u_hop/u_schedule.work_valid,
u_rpt/global_low[14]
=======================================  ==========================================

In chain 7 the new flip-flop takes its scan input from net10828 through
and2_0 and mux2_0, and drives hold12052, which still drives the SCD of
u_link/valid_q (net10829), through inv_1, nor2_1 and buf_0. The new logic
reads u_lfifo/_0020_ (~full, the FIFO's full compare), the delayed copies of
in_valid, run and run_held that feed the write enable (u_lfifo/net10627,
net10977, net11033), accept (u_lfifo/_0010_), mark_error (_0812_),
swap_error (_0813_), global_valid (net4146, a buffered copy),
u_rpt/fifo_used[3] (~fifo_room) and u_rpt/_0409_. Every other pin that the
ECO joins belongs to a spare cell.

Clock, reset and scan of each flip-flop
---------------------------------------

Each flip-flop joins a leaf of the tree of its clock that has room below the
fanout limit of 8, and a scan chain of that clock, ahead of a register on a
nearby leaf. No chain ends on a synchronizer's first stage.

===================  ===============================  ==============  =========  =============================
Flip-flop            Clock net (loads after)          Reset net       Scan en.   Scan position
===================  ===============================  ==============  =========  =============================
spare_r05c02_flop_0  clknet_leaf_8_clk_link_trunk     net4262         net3412    chain 7, between hold12051
                     (5)                              (pointer)                  and hold12052, ahead of
                                                                                  u_link/valid_q
spare_r05c03_flop_0  clknet_leaf_108_clk_core_trunk   net4260         net6381    chain 5, before
                     (5)                              (pointer)                  u_chan/stage_last[2]
spare_r05c04_flop_0  clknet_leaf_74_clk_core_trunk    net4261         net2416    chain 5, before
                     (8)                              (pointer)                  u_cfg/mark_error_q
spare_r05c06_flop_0  clknet_leaf_71_clk_core_trunk    net5701 (core)  net6227    chain 5, before
                     (7)                                                          u_shift/operand_last
spare_r05c07_flop_0  clknet_leaf_77_clk_core_trunk    net5736 (core)  net2689    chain 5, before
                     (7)                                                          u_hop/u_schedule.work_valid
spare_r05c08_flop_0  clknet_0_u_rpt__0002_, the       net5612 (core)  net6245    chain 5, before
                     global slot's gated clock (3)                                u_rpt/global_low[14]
===================  ===============================  ==============  =========  =============================

Chain 5 grows from 1,532 to 1,537 flip-flops and chain 7 from 331 to 332.
The flag's scan steps in clk_link need about 0.3 ns each against the link
clock's hold uncertainty. The two delay cells ahead of u_link/valid_q are
split between them, and each step takes spare gates of its group as further
delay. The chain trace of the own checks follows a spare gate whose data
inputs are all on one net (a mux's select may stay on its tie cell).

The path from west to east
--------------------------

The path is cut by registers into pieces of at most 0.51 mm, so no net nears
its driver's limit of 0.30 pF (a flip-flop's Q, nor2, and2 and mux2 of
drive 1) or 0.60 pF (nand2, inv, buf, a drive-2 flip-flop) and no spare
buffer is needed. Lengths are the router's; capacitance and slew are at the
slow corner with maximum RC, and slack is the worst of the paths through the
net, from the ECO script's extraction in the functional mode.

=======================  ====================  ===========  ==========  =========  ==========  ==========
Net                      Driver                Length (um)  Cap. (pF)   Slew (ns)  Setup (ns)  Hold (ns)
=======================  ====================  ===========  ==========  =========  ==========  ==========
overrun_link             sdfrbpq_1 (r05c02)    226          0.035       0.24       7.80 (1)    0.09 (2)
u_overrun_sync.first     sdfrbpq_1 (r05c03)    253          0.042       0.28       7.29        0.14
u_overrun_sync.second    sdfrbpq_1 (r05c04)    502          0.075       0.48       6.77        0.28
accept (u_lfifo/_0010_)  and2_1                845          0.125       0.79       4.84        0.36
overrun_held             sdfrbpq_1 (r05c06)    319          0.060       0.39       5.79        0.26
overrun_sent             sdfrbpq_1 (r05c07)    254          0.051       0.34       5.80        0.25
take                     inv_2 (r05c07)        240          0.048       0.16       5.38        0.29
mark_slot                mux2_2 (r05c07)       302          0.067       0.24       5.38        0.34
global_overrun           sdfrbpq_1 (r05c08)    142          0.034       0.23       4.99        0.14
waiting                  inv_2 (r05c08)        220          0.040       0.15       5.38        0.41
code bit 0               inv_2 (r05c08)        167          0.021       0.09       3.78        0.39
mark_error (_0812_)      sdfrbpq_2             738          0.119       0.40       5.66        0.20
swap_error (_0813_)      sdfrbpq_1             336          0.056       0.37       5.95        0.27
global_valid (net4146)   buf_2                 319          0.068       0.23       2.97        0.32
=======================  ====================  ===========  ==========  =========  ==========  ==========

(1) The crossing into clk_core, bounded by set_max_delay of one core period
like the FIFO's other synchronizers. (2) The scan step out of the flag in
clk_link; the step into it has 0.05 ns.

Setup is budgeted at one core period less uncertainty (8.42 ns) for each
piece, and every path through the new nets keeps more than 2.9 ns. Hold is
budgeted at the clock's uncertainty (0.05 ns in clk_core, 0.49 ns in
clk_link). The worst setup path of the block is unchanged at +0.92 ns in the
flow's timing, and the worst hold path is the step into the flag at +0.05 ns.

Layout rules
------------

The ECO adds, removes, moves, resizes and renames no cell. The power grid,
TopMetal1 and the fill stay as they are. The script takes each joined pin
off its net, destroys the wires of every net whose pins changed, routes those
nets again from an incremental global route, and writes a database after the
logic, after the scan connections, after global routing and at the end. The
router may move neighbouring wires, which stay on Metal1 to Metal5. Antenna
violations must be cleared by routing alone, because a diode would be a new
cell.
