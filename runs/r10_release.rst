Release 1.1, run r10
====================

Release 1.1 is the build that run r08 made from a fresh clone of commit
4d997f7 with an empty build folder. Commit 5851e0b changes only
runs/signoff.csv (renewed in record r09) and documents against 4d997f7. The
clone was brought to 5851e0b (then named f4e0b63, with the same tree; record
r08 says why the names changed) and
``make signoff SIGNOFF_FLAGS="-j 14 --release"`` ran again on the same build:
make found every stage's inputs unchanged and rebuilt nothing, the sign-off
ran with the release bars, and the own checks and the hand-off set followed
in the same make call. The make call took 115 minutes on 15 cores, 107 of
them in the sign-off command; the run of the deck's extra rules (record
r11) ended 23 minutes after it started. The verdict::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    6 of 6 items passed, 83 s
    PASS  grid         7 of 7 items passed, 131 s
    PASS  antenna      1 of 1 items passed, 143 s
    PASS  bench        16 of 16 items passed, 152 s
    PASS  placement    3 of 3 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 254 s
    PASS  macros       15 of 15 items passed, 271 s
    PASS  parasitics   3 of 3 items passed, 324 s
    PASS  crossings    8 of 8 items passed, 326 s
    PASS  electrical   28 of 28 items passed, 327 s
    PASS  corners      15 of 15 items passed, 373 s
    PASS  slack        51 of 51 items passed, 374 s
    PASS  coverage     3 of 3 items passed, 382 s
    PASS  exceptions   3 of 3 items passed, 490 s
    PASS  constrained  26 of 26 items passed, 490 s
    PASS  clocks       24 of 24 items passed, 490 s
    PASS  sdc          33 of 33 items passed, 491 s
    PASS  lvs          12 of 12 items passed, 2711 s
    PASS  power        4 of 4 items passed, 3041 s
    PASS  drc          3 of 3 items passed, 3565 s
    PASS  rtl          7 of 7 items passed, 3752 s
    PASS  routing      6 of 6 items passed, 3830 s
    PASS  ir           2 of 2 items passed, 4572 s
    PASS  gatesim      24 of 24 items passed, 6306 s
    PASS  mutants      2 of 2 items passed, 6401 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nprach_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks, the correlation and the views check of the hand-off set
passed in the same make call::

    scan_shift: pass in 3 s
    reset_x_layout: pass in 2 s
    reset_x_synth: pass in 2 s
    start_utilization: pass in 3 s
    size: pass in 5 s
    feeds: pass in 8 s
    own-checks: PASS
    correlation: PASS
    views: PASS

Both measured results are inside their limits (runs/correlation.rst): the
layer RC used before routing lies within 2.2% of the values fitted to the
extracted block (Metal5 capacitance 2.7%), against 5%, and every stage margin
covers its loss.

Figures
-------

==========================================  ==================  ==================  ==================
Figure                                      Limit               1.0 (r05)           1.1 (r10)
==========================================  ==================  ==================  ==================
setup slack, func, slow (ns)                >= 0                +0.991              +1.233
hold slack, worst of all modes, fast (ns)   >= 0                +0.074 (shift)      +0.094
setup slack, capture, slow (ns)             >= 0                not timed           +6.045
report latency (core cycles)                460,800             397,563             397,562
die area (um2)                              4,148,300           4,077,301           4,077,301
static IR drop (% of supply)                3.0                 0.078 (VSS)         0.161 (VSS)
router violations, DRC markers              0                   0, 0                0, 0
synthesized cells                           96,000              60,961              60,961
placed cells (with fill and taps)                               71,606              71,824
cell area (um2)                                                 1,310,278           1,312,717
wire length (um)                                                3,940,528           3,853,284
timed endpoints                                                 50,538              82,606
clock skew, clk_core (ns)                                       0.322               0.342
power on the workload (mW)                                      63.0                62.1
coverage, lines and branches                90%                 97.8%, 95.7%        97.8%, 95.7%
mutants, all and control                    26 of 30, 14/20     26 of 30, 15 of 20  26 of 30, 15 of 20
gate-level runs                             96 pass             96 pass             96 pass
==========================================  ==================  ==================  ==================

The mutant check drew the same mutants as in r05 and left the same ten rows
uncaught, row for row (runs/r05_mutants.rst gives each with its cause). The
bench's twelve RTL runs took 269 s together.

Worst paths
-----------

From the sign-off's extracted timing of each mode at its corner.

Setup, func, slow_1p08V_125C, a timing-engine product. The report outputs,
the worst paths of 1.0, are not among the sign-off's twenty worst paths; an
OpenROAD session with the sign-off's Liberty gives the worst of them,
rpt_data[24], +2.06 ns (doc/flow.rst, section Timing figures)::

    Startpoint: u_eng/twiddle_cos[10]$_DFF_PN0_
    Endpoint: u_eng/lanes[0].u_lane.product_high[29]$_DFF_P_
    Path Group: clk_core
                                            8.3335   data arrival time
                                            9.5670   data required time
                                            1.2335   slack (MET)

Hold, fast_1p32V_m40C, the same path in func, shift and capture, into an
extractor SRAM's enable::

    Startpoint: u_hop/u_bank1.enable_q$_DFF_PN0_
    Endpoint: u_hop/u_bank1.u_macro
    Path Group: clk_core
                                  0.2734    0.8316   library hold time
                                            0.9252   data arrival time
                                            0.0936   slack (MET)

Setup, shift, slow_1p08V_125C, a report output in the 40 ns cycle::

    Startpoint: u_rpt/fifo_read_pointer[0]$_DFFE_PN0P_
    Endpoint: rpt_data[24] (output port clocked by clk_core)
    Path Group: clk_core
                                            4.5155   data arrival time
                                           31.3981   data required time
                                           26.8825   slack (MET)

Setup, capture, slow_1p08V_125C, the link FIFO's crossing bound of 8.68 ns::

    Startpoint: u_lfifo/storage[5][32]$_DFFE_PP_
    Endpoint: u_lfifo/head_word[32]$_DFFE_PP_
    Path Group: path delay
                                            2.2977   data arrival time
                                            8.3429   data required time
                                            6.0452   slack (MET)

Stage wall times
----------------

From build/flow/times.txt and build/flow/views/times.txt of the build (run
r08, at 4 threads, with another sign-off run on the machine).

=====================  ========  ==========================  ========
Stage                  Seconds   Stage                       Seconds
=====================  ========  ==========================  ========
floorplan              1         finish                      16
scan replacement       1         GDS                         15
power grid             2         LEF                         1
global placement       5         SPEF, three corners         58
scan stitching         3         constraints, func           189
detailed placement     11        constraints, shift          150
placement repair       24        constraints, capture        182
clock tree             44        Liberty, nine views         14 to 23
test-mode hold         8         netlist                     33
routing                78        sign-off command (r10)      6,401
ECO                    29
=====================  ========  ==========================  ========

The IR drop doubled against 1.0 and stays far inside its limit; its worst
VSS point lies beside the clock pin buffers (integration notes, section
Supply). The hand-off reports give the same paths with the kit's newer
Liberty (runs/r10_handoff_timing.rst).
