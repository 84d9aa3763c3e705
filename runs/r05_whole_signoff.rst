Whole sign-off run r05
======================

Commit 5bf5e73 was cloned afresh, its build folder started empty, and
``make signoff SIGNOFF_FLAGS="-j 14"`` built every stage, the hand-off views,
the whole sign-off run in both modes at every corner (gate-level simulation of
the final netlist, mutants and the decks included), the project's own checks
and the hand-off set with the correlation tables. It took 129 minutes on 15
cores, 122 of them in the sign-off command. The verdict::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  placement    3 of 3 items passed, 87 s
    PASS  structure    6 of 6 items passed, 103 s
    PASS  grid         7 of 7 items passed, 197 s
    PASS  antenna      1 of 1 items passed, 227 s
    PASS  bench        16 of 16 items passed, 243 s
    PASS  crossings    6 of 6 items passed, 329 s
    PASS  equiv        6 of 6 items passed, 332 s
    PASS  macros       15 of 15 items passed, 356 s
    PASS  coverage     3 of 3 items passed, 380 s
    PASS  parasitics   3 of 3 items passed, 400 s
    PASS  electrical   19 of 19 items passed, 402 s
    PASS  slack        42 of 42 items passed, 414 s
    PASS  corners      12 of 12 items passed, 423 s
    PASS  exceptions   3 of 3 items passed, 788 s
    PASS  constrained  19 of 19 items passed, 790 s
    PASS  clocks       16 of 16 items passed, 791 s
    PASS  sdc          23 of 23 items passed, 792 s
    PASS  lvs          12 of 12 items passed, 2825 s
    PASS  drc          3 of 3 items passed, 3435 s
    PASS  power        4 of 4 items passed, 3904 s
    PASS  rtl          7 of 7 items passed, 4548 s
    PASS  routing      6 of 6 items passed, 5190 s
    PASS  ir           2 of 2 items passed, 5495 s
    PASS  gatesim      24 of 24 items passed, 7224 s
    PASS  mutants      2 of 2 items passed, 7314 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nprach_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks and the hand-off set passed in the same make call::

    scan_shift: pass in 3 s
    reset_x_layout: pass in 3 s
    reset_x_synth: pass in 1 s
    start_utilization: pass in 3 s
    size: pass in 6 s
    feeds: pass in 6 s
    own-checks: PASS
    correlation: PASS
    views: PASS

Both measured results are inside their limits (runs/correlation.rst): the
layer RC used before routing lies within 2.2% of the values fitted to the
extracted block for Metal1 to Metal4, and within 4.4% for Metal5
capacitance, against 5%; every stage margin covers its loss.

Figures
-------

runs/signoff.csv was then renewed from the same build by a sign-off run with
--record of the checks that give its figures (bench, size, placement,
routing, power, slack, sdc, exceptions, constrained). Its figures equal those
of r05 below.

==========================================  ================  ==================
Figure                                      Limit             Measured
==========================================  ================  ==================
setup slack, func, slow (ns)                >= 0              +0.991
hold slack, worst of both modes, fast (ns)  >= 0              +0.074 (shift)
hold slack, func, fast (ns)                 >= 0              +0.080
report latency (core cycles)                460,800           397,563
die area (um2)                              4,148,300         4,077,300
static IR drop (% of supply)                3.0               0.078 (VSS)
router violations, DRC markers              0                 0, 0
synthesized cells                           96,000            60,961
placed cells (with fill and taps)                             71,606
cell area (um2)                                               1,310,278
wire length (um)                                              3,940,528
clock skew, clk_core (ns)                                     0.322
power on the workload (mW)                                    63.0
coverage, lines and branches                90%               97.8%, 95.7%
mutants, all and control                    26 of 30, 14/20   26 of 30, 15 of 20
gate-level runs                             96 pass           96 pass
==========================================  ================  ==================

The gate-level runs covered the twelve cases on the synthesized and the
final netlist, each from three random starts and from all ones. They took
163 to 2,341 s each, 708 s on average. The mutant survivors and their causes
are in runs/r05_mutants.rst.

Worst paths
-----------

From the sign-off's extracted timing of each mode at its corner.

Setup, func, slow_1p08V_125C. The report stream's read mux drives a long wire
to the east-edge buffer of rpt_data[30], 3.5 ns of output budget::

    Startpoint: u_rpt/fifo_read_pointer[2]$_DFFE_PN0P_
    Endpoint: rpt_data[30] (output port clocked by clk_core)
    Path Group: clk_core
                                            5.5982   data arrival time
                                            6.5894   data required time
                                            0.9913   slack (MET)

Hold, func, fast_1p32V_m40C, into an SRAM write mask::

    Startpoint: u_chan/u_hist1.wmask_q[31]$_DFFE_PP_
    Endpoint: u_chan/u_hist1.u_macro
    Path Group: clk_core
                                  0.3579    0.8015   library hold time
                                            0.8810   data arrival time
                                            0.0795   slack (MET)

Setup, shift, slow_1p08V_125C, the link reset's recovery in the 40 ns cycle::

    Startpoint: rst_link_n (input port clocked by clk_link)
    Endpoint: u_lfifo/write_bin[0]$_DFFE_PN0P_ (recovery check against rising-edge clock clk_link)
    Path Group: asynchronous
                                           14.7626   data arrival time
                                           40.1278   data required time
                                           25.3653   slack (MET)

Hold, shift, fast_1p32V_m40C, the core reset's removal at the link pointer
synchronizer::

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: u_ptr_link_rst.first$_DFF_PP0_ (removal check against rising-edge clock clk_link)
    Path Group: asynchronous
                                            0.9343   data arrival time
                                            0.8607   data required time
                                            0.0736   slack (MET)

Stage wall times
----------------

From build/flow/times.txt and the views' times.txt of the run, at 4 threads,
with two other sign-off runs (mutants and the deck's extra rules) on the
machine.

===================  ========  ===================  ========
Stage                Seconds   Stage                Seconds
===================  ========  ===================  ========
synthesis            30        routing              83
floorplan            3         ECO                  36
scan replacement     1         finish               16
power grid           1         GDS                  16
global placement     3         LEF                  1
scan stitching       3         Liberty, slow        8
detailed placement   9         Liberty, typ         7
placement repair     15        Liberty, fast        7
clock tree           37        sign-off command     7,314
shift-mode hold      4         own checks           22
===================  ========  ===================  ========

Against record r04
------------------

The floorplan script counted the core margin twice, so r04's die was 20 um
wider and 13 um taller than 53% needs (plan, section Outline and RTL freeze).
With the outline corrected the same netlist gives:

=======================  ====================  ====================
Figure                   r04 (22e0d35)         r05 (5bf5e73)
=======================  ====================  ====================
die (um)                 2,492.48 x 1,664.30   2,472.32 x 1,649.18
utilization at start     52.2%                 53.1%
setup slack (ns)         +0.851                +0.991
hold slack (ns)          +0.083                +0.074
power (mW)               62.1                  63.0
IR drop                  0.060%                0.078%
wire length (um)         3,976,350             3,940,528
=======================  ====================  ====================

Not checked in this run: the deck's extra rules, which the sign-off leaves
out for a block over 10,000 cells (a separate drc run, record r06). The
bench's twelve runs took 466 s together on the loaded machine, against the
sign-off's guide of 40 s (signoff/pending, row bench_runtime).
