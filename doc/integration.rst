NPRACH detector bank integration notes
======================================

The NPRACH detector bank (``nprach_bank``) is one flat hard block on IHP
SG13G2 with eight kit SRAMs. Its die is 2,472.32 x 1,649.18 um with a square
keep-out of 494.46 um at the north-east corner. It runs on two asynchronous
clocks, takes the front end's samples and packets on a 32-bit link at its west
edge, and delivers report words on a valid/ready stream at its east edge.
These notes give what the chip needs to place, connect, supply and time it.
Every figure taken from the layout is that of the build of release 1.2
(records r14 and r15), as measured by its sign-off runs and from its
hand-off set, unless another run or release is named. Release 1.3 changes
1.2.1's layout on Metal1 to Metal5 alone (section Release 1.3), and keeps the
die, pins, abstract and every cell. The ports, settings and report words are specified in the NPRACH
detector bank interface, and the function in the NPRACH detector bank plan.

Pins
----

Signal pins use Metal2 on the south edge and Metal3 on the west and east
edges. There are none on the north edge. Each pin is 0.2 um wide and reaches
0.72 um into the block from its edge. The positions below are pin centres in
um from the block's south-west corner, x on the south edge and y on the west
and east edges. The LEF view is the reference.

=============  =====  =====  =====  =========  =========================
Port           Dir    Width  Edge   Layer      Position (um)
=============  =====  =====  =====  =========  =========================
rst_link_n     in     1      south  Metal2     x 10.08
rst_core_n     in     1      south  Metal2     x 12.48
scan_mode      in     1      south  Metal2     x 14.88
scan_en        in     1      south  Metal2     x 17.28
scan_in[n]     in     8      south  Metal2     x 19.68 + 4.80 n
scan_out[n]    out    8      south  Metal2     x 22.08 + 4.80 n
clk_link       in     1      south  Metal2     x 701.76
clk_core       in     1      south  Metal2     x 721.92
link_data      in     32     west   Metal3     y 1,406.58 to 1,471.68
link_tag       in     2      west   Metal3     y 1,473.78 to 1,475.88
rpt_valid      out    1      east   Metal3     y 991.20
rpt_ready      in     1      east   Metal3     y 993.30
rpt_data       out    32     east   Metal3     y 995.40 to 1,060.50
VDD, VSS       inout  1      top    TopMetal1  stripes (section Supply)
=============  =====  =====  =====  =========  =========================

Within a group the pins are 2.40 um apart on Metal2 and 2.10 um apart on
Metal3, without gaps. Every bus runs in index order, bit 0 at the low
coordinate, and the scan ports alternate by chain (scan_in[0], scan_out[0],
scan_in[1] and so on).

The block's timing assumes that every input is driven by a sg13g2_buf_4 (the
clocks by a sg13g2_buf_8) and that every output drives 20 fF. Signals must
reach the pins on Metal5 or below, because TopMetal1 carries the block's grid
and TopMetal2 belongs to the chip.

Clocks
------

==========  =====================  ===============  ============
Clock       Functional             Scan test        Relation
==========  =====================  ===============  ============
clk_core    115.2 MHz (8.680 ns)   25 MHz (40 ns)   asynchronous
clk_link    61.44 MHz (16.276 ns)  25 MHz (40 ns)   asynchronous
==========  =====================  ===============  ============

The two clocks have no phase or frequency relation, and the chip needs no
balancing between them. Their frequencies may drift apart within the link rate
range of the interface specification (Link rate): a link period from 1.75 to
2.0 core periods loses no sample, and a faster link loses link words until a
reset. The block builds its own clock trees from the two
clock pins, and the constraints assume no source latency. They assume 0.26 ns
of setup and 0.05 ns of hold uncertainty on clk_core, and 0.49 ns of both on
clk_link. Each clock pin drives one sg13g2_buf_16 on the first row above it,
and the tree is built below that buffer, so the pins load the chip's driver
with 0.020 pF at the slow corner.

The insertion delay of each tree is given below for the chip's clock
balancing. The figures are network latencies at the rising edge, from the
extracted routed block with the constraints' sg13g2_buf_8 at the pin and
their 5% derate (early for the minimum, late for the maximum). The registers
and the SRAM clock pins are listed apart, because the tree takes the SRAM
clock pins about 0.5 ns ahead of their request registers on purpose, for the
SRAMs' input hold times. The register range is the one to balance against.

==========  ===============  ==================  ====================
Clock       Corner           Registers (ns)      SRAM clock pins (ns)
==========  ===============  ==================  ====================
clk_core    slow_1p08V_125C  1.546 to 2.100      1.124 to 1.413
clk_core    typ_1p20V_25C    0.970 to 1.376      0.731 to 0.933
clk_core    fast_1p32V_m40C  0.642 to 0.964      0.503 to 0.650
clk_link    slow_1p08V_125C  0.986 to 1.155
clk_link    typ_1p20V_25C    0.635 to 0.757
clk_link    fast_1p32V_m40C  0.439 to 0.527
==========  ===============  ==================  ====================

The table is that of release 1.4, from the hand-off timing reports of its
release build (build/handoff/timing/func_CORNER.rpt, section clock arrival,
record r24): 10,906 register clock pins and 8 SRAM clock pins on clk_core,
336 register clock pins on clk_link. Release 1.2 had 1.627 to 2.173 ns at
the registers of clk_core and 0.954 to 1.155 ns on clk_link at the slow
corner, and release 1.1 1.383 to 1.917 ns and 0.713 to 0.828 ns: the trees
of 1.2 and later are built from smaller buffers below their roots and run
through 191 (1.2) or 199 (1.4) clock gates instead of 78. The chip balances
against the figures of the release it takes.

The trees after the tree stage, from build/flow/clock_tree.rpt of the
release builds of 1.4 (record r24) and 1.2, and ``make clock-report``
(release 1.1 rebuilt from its commit):

=============  =========  =========  =========  ===========  ===========  ===========
Cell           1.1 count  1.2 count  1.4 count  1.1 inputs   1.2 inputs   1.4 inputs
                                                (pF)         (pF)         (pF)
=============  =========  =========  =========  ===========  ===========  ===========
sg13g2_buf_16  129        173        176        2.229        2.989        3.041
sg13g2_buf_8   310        286        360        2.687        2.479        3.120
sg13g2_buf_4   1,365      1,817      1,782      5.176        6.890        6.757
total          1,804      2,276      2,318      10.091       12.358       12.918
=============  =========  =========  =========  ===========  ===========  ===========

The rest of this section gives release 1.2's build. 1.2 has 191 clock gates against 78. The trees have 187 roots, those below
the gates that drive more than a few registers included: 171 sg13g2_buf_16
and 16 sg13g2_buf_8, beside the two sg13g2_buf_16 at the clock pins. Below
the roots the trees use drive 4 and 8 only.
The tree stage moves each gate to its registers: 12 um from their centroid
at the median (333 um at most) after the tree, 138 um (912 um) before it. Of
the 11,052 clocked flip-flops 96.5% sit behind a gate (55.4% in 1.1), and on
the workload their clock pins toggle at 14.2% of the free clock on the mean
(record r14).

The insertion delay depends on the chip's driver through the slew it makes
at the pin. The pin buffer keeps that dependence small: without it the pin
carried 0.156 pF of trunk wire, the pin slew ranged from 0.074 ns
(sg13g2_buf_16) to 0.986 ns (sg13g2_buf_1), and the register arrivals moved
by 0.90 ns over these drivers (measured before release 1.1). The late
register arrivals at the slow corner, with the driver given 0.1 ns at its
input, are on release 1.2's build (record r18, ``make clock-driver``):

=============  ==========  ==============  ==============  ==============
Chip driver    Pin slew    clk_core        clk_link        clk_core, 1.1
               (ns)        registers (ns)  registers (ns)  registers (ns)
=============  ==========  ==============  ==============  ==============
sg13g2_buf_1   0.136       1.967 to 2.312  1.214 to 1.294  1.697 to 2.056
sg13g2_buf_2   0.079       1.892 to 2.237  1.138 to 1.219  1.622 to 1.981
sg13g2_buf_4   0.058       1.856 to 2.201  1.102 to 1.183  1.586 to 1.945
sg13g2_buf_8   0.039       1.831 to 2.176  1.077 to 1.158  1.560 to 1.919
sg13g2_buf_16  0.032       1.821 to 2.166  1.067 to 1.148  1.550 to 1.909
=============  ==========  ==============  ==============  ==============

Over these drivers the register arrivals move by 0.15 ns, as in 1.1, and the
1.2 tree is 0.26 to 0.27 ns later than 1.1's. From 0.05 to 0.5 ns of pin slew
the register arrivals of clk_core rise by 0.170 ns at the slow corner and
0.090 ns at the fast corner, and those of clk_link by 0.169 ns and 0.090 ns
(1.1: 0.170 and 0.090 ns for both). A chip driver of sg13g2_buf_4 or
stronger keeps the pin slew under 0.06 ns, where the arrivals are within
0.04 ns of those with sg13g2_buf_16.

The port budgets that the chip must meet count from the mean arrival of the
clock at the block's registers (a reference register whose latency is nearest
the mean). The Liberty views carry the clock trees in their arcs, so a chip
that times the block with them adds nothing. A chip that works from the
budgets alone adds the insertion delay above.

==============================  ===========================  ==========================
Ports                           Functional                   Scan shift
==============================  ===========================  ==========================
link_data, link_tag (clk_link)  input delay 7.3 ns           10 ns of the 40 ns cycle
rpt_data, rpt_valid (clk_core)  output delay 3.5 ns          10 ns of the 40 ns cycle
rpt_ready (clk_core)            input delay 3.5 ns           10 ns of the 40 ns cycle
scan_in, scan_out               3.5 ns either way            10 ns of the 40 ns cycle
rst_core_n, rst_link_n          input delay 3.5 ns in their  held at 1
                                own domain, path bound
                                8.68 ns, no hold check
scan_en, scan_mode              held at 0                    held at 1
==============================  ===========================  ==========================

The 7.3 ns link budget allows for the front end on the far side of the die.
The report stream assumes that the L1 processor sits next to the east edge.
scan_in[7] and scan_out[7] are timed to clk_link and the other scan ports to
clk_core. The capture mode has the budgets of the shift mode, with scan_en
timed (section Test modes).

The sign-off gives these worst slacks on the build of release 1.2 (record
r14, from the run that renewed the sign-off record on the release build),
with no negative slack in any mode or corner. The worst setup path in func
at the slow corner is the read data of hop bank 1 into its read register,
and the worst hold path in every mode a write mask of the history SRAM
u_chan/u_hist0. The hand-off timing reports time the same block with the
kit's installed Liberty, and the NPRACH detector bank flow, section Timing
figures, lists what differs between the two and why.

=======  ===============  ================  ===============
Mode     Corner           Setup (ns)        Hold (ns)
=======  ===============  ================  ===============
func     slow_1p08V_125C  1.118             0.286
func     typ_1p20V_25C    3.281             0.177
func     fast_1p32V_m40C  3.893             0.108
shift    slow_1p08V_125C  27.153            0.286
shift    fast_1p32V_m40C  28.551            0.108
capture  slow_1p08V_125C  6.937             0.286
capture  fast_1p32V_m40C  8.047             0.108
=======  ===============  ================  ===============

Release 1.1 gave 1.233 ns of setup and 0.094 ns of hold at the same points
(record r10).

Reset sequencing
----------------

Each clock domain has its own active-low reset. A reset synchronizer in each
domain captures the input at once and passes it through two more flip-flops,
so the registers take the reset at the second rising edge of their clock after
the input asserts and leave it at the fourth after the input releases, one
edge later when the input changes less than about 0.7 ns before an edge. A
pulse of any length is held until a clock edge has sampled it, and resets the
domain for at least one cycle. Each clock must therefore run while its reset
is asserted, for the assertion and for the release to take effect. rpt_valid
alone falls at once with rst_core_n. The chip must follow these rules:

- At power-up both resets are asserted together. This is the only event that
  resets the link FIFO pointers.
- The resets may be released in either order. Link words are ignored while
  either reset is asserted, from the edge at which its domain takes it (NPRACH
  detector bank interface, section Words before a reset), and for up to 12
  link cycles after the later release, while the start handshake runs.
- Either reset may be asserted alone at any time, for any length. A link
  reset empties the link FIFO, aborts busy carriers, clears the alignment and
  the frame number, and keeps the settings, but a FRAME value that no mark has
  taken yet is discarded. A core reset clears the settings and every report,
  empties the link FIFO, and holds rpt_valid at 0 while it lasts.
- rpt_ready is not sampled while rst_core_n is asserted. It is sampled again
  from the first core cycle after the release, with rpt_valid at 0.
- After a scan test both resets are asserted together again, as at power-up,
  because shifting leaves every register, the FIFO pointers included, at an
  arbitrary value.

With scan_mode at 1 the synchronizers are bypassed and the tester drives the
resets directly. During a scan test both resets are held inactive (section
Test modes).

Scan
----

Every flip-flop is a scan flip-flop, on one of eight chains. Chain 7 holds
the clk_link flip-flops and chains 0 to 6 the clk_core flip-flops, so no chain
changes clock. The lengths below are traced through the routed layout:

=======  ========================  ========  ============
Chain    Ports                     Clock     Flip-flops
=======  ========================  ========  ============
0        scan_in[0], scan_out[0]   clk_core  1,558
1        scan_in[1], scan_out[1]   clk_core  1,558
2        scan_in[2], scan_out[2]   clk_core  1,558
3        scan_in[3], scan_out[3]   clk_core  1,558
4        scan_in[4], scan_out[4]   clk_core  1,558
5        scan_in[5], scan_out[5]   clk_core  1,558
6        scan_in[6], scan_out[6]   clk_core  1,558
7        scan_in[7], scan_out[7]   clk_link  336
=======  ========================  ========  ============

The chains hold 11,242 flip-flops in all, and none inverts the shifted data;
the 59 spare flip-flops are on no chain. A full load takes 1,558 shift
cycles, 62.3 us at 25 MHz.

The shift mode holds scan_en and scan_mode at 1 and runs both clocks at 25 MHz
(40 ns), each scan port with 10 ns of the cycle. Both clocks must run during
shift, because chain 7 shifts on clk_link. The last flip-flop of each chain
reaches its scan_out pin through an AND gate with scan_mode (sg13g2_and2_1)
and a buffer (sg13g2_buf_2, on chain 7 a delay cell that hold repair put in),
so every scan output is 0 while scan_mode is 0. In functional mode scan_en and
scan_mode must be 0.

Test modes
----------

Besides the functional mode the block is timed in two test modes, both with
the two clocks at 25 MHz (40 ns) and the functional clock uncertainties:

=======  =======================  =========  =======  ==========  ==============================
Mode     Constraints              scan_mode  scan_en  Resets      Clocks
=======  =======================  =========  =======  ==========  ==============================
func     constraints/func.sdc     0          0        free        8.680 ns and 16.276 ns
shift    constraints/shift.sdc    1          1        held at 1   40 ns, both pulsed every cycle
capture  constraints/capture.sdc  1          timed    held at 1   40 ns, one of them pulsed
                                                                  in each capture cycle
=======  =======================  =========  =======  ==========  ==============================

A pattern loads the chains with scan_en at 1, lowers scan_en, gives one
capture cycle and raises scan_en again for the unload, which is also the next
load. The tester pulses exactly one clock in a capture cycle, clk_core or
clk_link, and never both. A pattern that captures in both domains does so in
two capture cycles, one for each clock. The link FIFO is the only logic
between the domains, and with one clock pulsed at a time its Gray pointers,
run and ready flags and storage words are launched in one capture cycle and
taken in a later one, so they cannot race. The capture constraints therefore
bound these paths to 8.68 ns and exempt them from hold, as the functional
constraints do. Pulsing both clocks together is not supported, because the
two trees are not balanced against each other. At the slow corner clk_core
reaches its registers up to about 1.2 ns later than clk_link, and a FIFO
synchronizer could then capture a value launched in the same cycle.

Both resets are held inactive (1) from the first shift cycle of a test to its
last unload, in the capture cycles too. With scan_mode at 1 a reset pulse
would reach the reset inputs of the registers directly, and its release
would have to be timed against both test clocks. Capture patterns therefore
never pulse the resets, and the reset inputs of the registers are not
covered by them. Both resets are asserted together after the test, as in
section Reset sequencing.

The capture mode times scan_en as a clk_core input with 10 ns of the cycle,
like every other port. Its tree reaches the SCE pins of the scan
flip-flops and the test enables of the clock gates (sg13g2_slgcp_1), 11,242
and 199 in release 1.4, with setup and hold checks at every one. The capture mode
also times every functional path of each domain at 40 ns and the scan paths
between the flip-flops of a chain. The shift mode holds scan_en at 1 and
times only the shift. The flow repairs hold under the shift and the capture
constraints after the clock tree, each in a session of its own.

Keep-out
--------

The keep-out is the square at the north-east corner from x = 1,977.855 um and
y = 1,154.715 um to the die corner, 494.465 um on a side. That is one fifth of
the die width with its edges moved onto the 5 nm manufacturing grid. It is
reserved for the chip's process monitor. The block places no cell, wire,
supply stripe or pin there. The routed DEF holds a routing blockage on every
layer from Metal1 to TopMetal2 over the keep-out, which kept the block's own
router out.

The LEF abstract obstructs Metal1 to Metal5 over the rest of the die, except
around the signal pins. Each pin is left open on its own layer by the layer's
spacing to a wide shape over a run under 1 um (0.21 um on Metal2 and Metal3) on
its three sides inside the block, so that a chip wire on the pin's layer can
reach it from outside the block. The layers above and below each pin stay
blocked, so the pins can't be reached by a via. The openings follow the pins
of the database whenever the abstract is written.

==============  ==============================  ====================================
Layers          Obstructed (um)                 Open outside the keep-out
==============  ==============================  ====================================
Metal1, 4, 5    x 0 to 1,977.855, y 0 to        nothing
                1,649.18, and x 1,977.855 to
                2,472.32, y 0 to 1,154.715
Metal2          the same, less the openings     22 openings of 0.62 x 0.93 um, from
                                                the south edge to 0.93 um into the
                                                block, 0.21 um either side of a pin
Metal3          the same, less the openings     68 openings of 0.93 x 0.62 um, from
                                                the west or east edge to 0.93 um
                                                into the block, 0.21 um either side
                                                of a pin
==============  ==============================  ====================================

The LEF has no obstruction in the keep-out on any layer, so that area belongs
to the chip. Above Metal5 the abstract holds only the block's TopMetal1 supply
stripes, which are its VDD and VSS pins. TopMetal2 is free over the whole
block.

Power
-----

The block draws 31.7 mW on the specification's workload (the sign-off's
power figure: typical corner, the workload case simulated on the routed
netlist at 115.2 and 61.44 MHz; 31.749 mW in release run r24), against
62.1 mW for release 1.1. Leakage is 0.02 mW of it. By unit, in mW (record
r24's breakdown):

===============  =====  ===============  =====
Unit             Power  Unit             Power
===============  =====  ===============  =====
channelizer      23.55  timing engine    1.56
carrier shifter  2.71   link and FIFO    1.00
hop extractor    2.15   settings         0.51
report           0.28   spare cells      0.00
===============  =====  ===============  =====

The channelizer's MAC lanes, FFT stages and its coefficient and history SRAMs
work in 66 to 86% of the cycles and take three quarters of the total. The
other units are gated between their work, so their share follows the load:
a chip whose carriers are fewer or idle for longer sees less. The figure has
no glitch power, because the sign-off's activity comes from a simulation
without cell delays. The 590 spare cells and their 236 tie cells leak
0.14 uW. The power is measured on one workload; the chip's supply budget
should allow for a busier one.

Supply
------

The block has one supply net of each kind, VDD and VSS, at the core voltage
(1.2 V typical). Its pins are the TopMetal1 stripes of its grid, 5 um wide,
vertical and 100 um apart on each net. VDD has 24 stripes and VSS 25. The
stripes east of the keep-out's west edge stop 1.64 um short of its south
edge, which is their spacing to the keep-out's blockage:

=====  ============================  ========  =====================
Net    Stripe centres x (um)         Stripes   Extent in y (um)
=====  ============================  ========  =====================
VDD    110.08 to 1,910.08            19        11.12 to 1,636.96
VDD    2,010.08 to 2,410.08          5         11.12 to 1,153.075
VSS    60.08 to 660.08               7         10.71 to 1,636.96
VSS    760.08 to 1,260.08            6         11.12 to 1,636.96
VSS    1,360.08 to 1,960.08          7         11.12 to 1,637.37
VSS    2,060.08 to 2,460.08          5         11.12 to 1,153.075
=====  ============================  ========  =====================

The chip feeds these stripes from horizontal TopMetal2 straps with a via array
at every crossing. The block is signed off for these straps:

==============  ===========================================================
Strap           Value
==============  ===========================================================
layer           TopMetal2, horizontal
width           10 um
pitch           200 um for each net
VDD centres     y = 100 + 200 k um from the block's south edge
VSS centres     y = 200 + 200 k um from the block's south edge
==============  ===========================================================

The chip places the block so that its straps fall on these lines. A crossing
where the strap lies entirely on a stripe of its net is a feed point. There
are 182 on VDD and 185 on VSS. Each full-height stripe has eight (VDD at y =
100 to 1,500 um, VSS at y = 200 to 1,600 um). The stripes east of the
keep-out have six on VDD (y = 100 to 1,100 um) and five on VSS (y = 200 to
1,000 um). They are listed in signoff/feeds.toml, which ``make feeds`` writes
from the layout and the sign-off configuration includes as the supply sources
of the IR-drop analysis. ``make own-checks`` fails when the file is missing or
a point misses the stripes of its net. A chip that uses another strap pitch,
width or offset must change them in checks/feeds.tcl, write the file again and
repeat the analysis.

The specification limits the static IR drop to 3% of the supply on each
rail. The drops of the levels add, so the 3% is shared between the block,
from its feed points to its cells, and the chip, from its supply pads through
its own grid and straps to the feed points. The block's share was measured
by the sign-off on the release build of 1.4 (record r24), at the workload's
power (31.7 mW) with ideal supplies at the feed points:

=====  ================  ===================================================
Rail   Block's drop      Worst point
=====  ================  ===================================================
VDD    0.074% (0.89 mV)  clk_core's pin buffer on the first row at the
                         south edge (722, 15 um)
VSS    0.149% (1.79 mV)  the same buffer (722, 12 um)
=====  ================  ===================================================

Release 1.2 measured 0.09% (1.06 mV) on VDD and 0.16% (1.87 mV) on VSS,
release 1.1 0.12% (1.42 mV) and 0.16% (1.94 mV) at 62.1 mW, and release 1.0
0.070% and 0.078%. The worst points lie at or beside the sg13g2_buf_16 that
drive the clock trunks from the first row above the clock pins, which switch
in every cycle whatever the gates do; the analysis was not repeated without
them, so their share of the drop is not measured.

The chip's pads, grid and straps may therefore drop the remaining 2.85% of
the supply. The block's figure is measured on one workload, so the chip
should budget the block at 0.5% and keep 2.5% for itself, which leaves the
block three times its measured drop. The sign-off holds the block to the whole
3%, because its limit can't be set below the specification's in the block's
own configuration.

Release 1.3
-----------

Release 1.3 adds status word 53 (link overrun), which the interface
specifies (Link overrun). The word is sent once for the first link word that
the FIFO refuses after a link or core reset, so the chip can reset the link
at once instead of waiting for a misplaced-mark word at the next frame mark.
Within the link rate range the word comes only after an excursion beyond its
fast edge.

The change is a metal-only ECO on release 1.2.1's routed database (the ECO
plan). It uses 31 spare cells of six groups on row 5 of the spare grid
(r05c02, r05c03, r05c04, r05c06, r05c07 and r05c08), with six of their
flip-flops, and leaves 559 spare cells, 53 groups of them untouched, for a
later fix. No cell is added, removed, moved or resized, so the die, pins,
abstract, power grid, fill and the masks below Metal1 are those of release
1.2.1. The scan chains change as the table in section Scan gives.

Spare cells
-----------

Release 1.2 carries 590 spare cells for a later fix on the metal layers: 59
groups of ten on a grid of 208.7 um over the free core, placed after the
first global placement and made legal with the rest. Each group holds, from
west to east as far as legalization left them: two sg13g2_nand2_2, two
sg13g2_nor2_2, one sg13g2_and2_2, two sg13g2_inv_2, one sg13g2_buf_2, one
sg13g2_mux2_2 and one sg13g2_sdfrbpq_1, with their tie cells between them.
They are named spare_rRRcCC_KIND_N (row RR and column CC of the grid, KIND
nand2, nor2, and2, inv, buf, mux2 or flop). Every input is held by a tie
cell of the group, low except the flip-flop's RESET_B, which is held high; no
output drives a load. The gates and their tie cells are dont_touch; the
flip-flops and their tie cells are not, and sit on no scan chain and no clock
tree. A fix disconnects a spare's input from its tie cell and wires it in.
Their leakage is in the block's power figure.

``make spare-check`` checks the routed layout against the grid and writes
both tables: every spare's place (build/flow/spare_cells.rst; that of the
release build is record r15's spare cell list) and the groups below
(build/flow/spare_groups.rst, written by flow/spare_groups.py). Places are
the lower-left corners of the cells in um from the block's origin.

======  =====  ==========  ==========  ==========  ==========
Group   Cells  x from um   x to um     y from um   y to um
======  =====  ==========  ==========  ==========  ==========
r00c00     10      116.16      147.84      113.40      113.40
r00c01     10      324.96      356.64      113.40      113.40
r00c02     10      533.76      565.44      113.40      113.40
r01c00     10      110.88      146.40      313.74      321.30
r01c01     10      321.60      356.16      313.74      328.86
r01c02     10      533.28      564.96      321.30      321.30
r01c03     10      742.08      774.24      321.30      321.30
r01c04     10      948.00      987.36      317.52      325.08
r01c05     10     1159.20     1199.04      317.52      325.08
r01c06     10     1368.48     1400.16      321.30      321.30
r01c07     10     1574.40     1608.96      313.74      325.08
r01c08     10     1785.60     1819.68      317.52      328.86
r01c09     10     1994.40     2029.44      313.74      321.30
r01c10     10     2203.68     2234.88      317.52      325.08
r01c11     10     2412.00     2443.68      321.30      321.30
r02c00     10      116.16      147.84      532.98      532.98
r02c01     10      324.48      362.40      525.42      536.76
r02c02     10      533.76      565.44      532.98      532.98
r02c03     10      737.76      770.40      529.20      536.76
r02c04     10      950.88      985.44      529.20      536.76
r02c05     10     1161.12     1189.44      529.20      536.76
r02c06     10     1368.96     1400.16      532.98      540.54
r02c07     10     1577.28     1608.96      529.20      536.76
r02c08     10     1785.60     1820.64      532.98      532.98
r02c09     10     1992.00     2028.48      525.42      536.76
r02c10     10     2201.28     2233.92      529.20      536.76
r02c11     10     2412.00     2443.68      532.98      532.98
r03c00     10      113.76      149.76      737.10      744.66
r03c01     10      325.92      365.76      733.32      748.44
r03c02     10      532.80      565.44      733.32      740.88
r04c00     10      116.16      147.84      941.22      952.56
r04c01     10      324.96      356.64      945.00      948.78
r04c02     10      533.76      567.36      945.00      952.56
r04c03     10      742.08      773.76      948.78      948.78
r04c04     10      948.96      986.40      948.78      952.56
r04c05     10     1155.84     1193.76      941.22      948.78
r04c06     10     1366.56     1400.16      945.00      948.78
r04c07     10     1577.28     1608.96      948.78      948.78
r04c08     10     1785.60     1822.08      948.78      956.34
r04c09     10     1994.40     2026.56      945.00      948.78
r04c10     10     2204.16     2239.68      941.22      952.56
r04c11     10     2412.00     2443.68      948.78      948.78
r05c00     10      113.76      148.32     1152.90     1160.46
r05c01     10      324.96      365.28     1152.90     1160.46
r05c02     10      533.76      564.00     1152.90     1156.68
r05c03     10      742.08      773.76     1152.90     1160.46
r05c04     10      950.88      982.56     1152.90     1156.68
r05c05     10     1159.68     1189.44     1156.68     1160.46
r05c06     10     1367.52     1401.60     1149.12     1160.46
r05c07     10     1577.28     1608.96     1149.12     1160.46
r05c08     10     1786.08     1817.28     1156.68     1160.46
r06c00     10      113.28      148.32     1360.80     1368.36
r06c01     10      325.92      355.20     1360.80     1368.36
r06c02     10      533.76      566.40     1357.02     1368.36
r06c03     10      742.08      769.92     1364.58     1364.58
r06c04     10      950.88      984.96     1360.80     1364.58
r07c06     10     1368.48     1400.16     1576.26     1576.26
r07c07     10     1578.72     1608.96     1572.48     1583.82
r07c08     10     1785.60     1817.28     1576.26     1576.26
======  =====  ==========  ==========  ==========  ==========

The grid leaves out the macros, their halos and the keep-out, so rows 0, 3,
5, 6 and 7 of the grid hold fewer than twelve groups.

Alias rejection
---------------

Each carrier is decimated by 4 from 960 ksps to 240 ksps by a 16-tap filter
(plan, section Carrier shifter). A component at an offset f from the
carrier folds to f - 240 kHz. The channelizer's default prototype is flat to
330 kHz from a channel centre, so near a carrier the response of this filter
is the only rejection:

==================  ==========  ===========================
Offset              Response    Folds to
==================  ==========  ===========================
90 kHz              -1.1 dB     (wanted band edge)
150 kHz             -7 dB       -90 kHz
180 kHz             -13 dB      -60 kHz
210 kHz             -24 dB      -30 kHz
240 kHz             -43 dB      0 kHz
270 kHz             -56 dB      30 kHz
==================  ==========  ===========================

The figures at 90, 150 and 240 kHz are the plan's. Those at 180, 210 and 270
kHz were computed from the same filter taps.

The wanted band of a carrier is its 48 subcarriers, -90 to +86.25 kHz.
Components between 150 and 330 kHz from the carrier, on either side, fold into
that band. A carrier 180 kHz away has its upper 120 kHz (150 to 270 kHz from
this carrier) in that range, attenuated by 7 to 56 dB. Its tones stay on the
3.75 kHz subcarrier grid after folding and keep their hop distances, so a
preamble on such a neighbour can be reported on this carrier when it is
stronger than this carrier's threshold by more than the rejection at its
subcarriers. Where a neighbour can be much stronger, carriers are placed 240
kHz or more apart, or the threshold is set above the neighbour's folded level.

Input levels
------------

=====================  ================================================================
Point                  Limit
=====================  ================================================================
link samples           sum of all carriers and noise below 16,384 on each of I and
                       Q, half of full scale
shifter output         tone amplitude below about 6,550 for each carrier
=====================  ================================================================

With the default prototype some polyphase branches of the channelizer have
twice the average gain, so a link signal above half of full scale saturates
the channelizer. A tone of amplitude A at the shifter output gives tone values
of about 5 A, which saturate above an amplitude of about 6,550.

Timing-advance accuracy
-----------------------

The timing advance is reported in bins of 1.0417 us. At one repetition it is
exact from an amplitude of about 150 at the shifter output (tone values of
about 750). Below that the bin can be off by one. With the default prototype
and the reset timing offset (TIMING_OFFSET = 8'hFE), a preamble at zero delay
at the link is reported in bin 0. Another prototype has another delay, and the
offset is then set so that zero delay gives bin 0.

Hand-off views
--------------

``make handoff`` builds the hand-off set from a clean checkout into
build/handoff/, where contents.txt names each file and its corner. It runs
the views check on the set itself and keeps its log there
(views_check.log). ``make views`` builds the views alone into
build/flow/views/.

==============  =====================================  ======================================
View            File                                   Contents
==============  =====================================  ======================================
database        nprach_bank.odb, nprach_bank.def       routed block
GDS             nprach_bank.gds                        merged with the kit's cells and macros
LEF             nprach_bank.lef                        abstract: signal pins on their edges,
                                                       obstructions on Metal1 to Metal5
                                                       outside the keep-out, supply pins on
                                                       TopMetal1
Liberty         nprach_bank_CORNER.lib,                slow_1p08V_125C, typ_1p20V_25C,
                nprach_bank_shift_CORNER.lib,          fast_1p32V_m40C, functional, shift
                nprach_bank_capture_CORNER.lib         and capture modes
netlist         nprach_bank.v                          routed netlist with scan
SPEF            nprach_bank_CORNER.spef                extracted as the sign-off extracts,
                                                       capacitance scaled by corner (1.12
                                                       slow, 1.0 typ, 0.88 fast)
SDC             nprach_bank_func.sdc,                  constraints of each mode, port
                nprach_bank_shift.sdc,                 budgets resolved to named clock pins
                nprach_bank_capture.sdc
timing          timing/MODE_CORNER.rpt                 func at slow, typ and fast, shift and
                                                       capture at slow and fast: summary,
                                                       clock latency at the registers, worst
                                                       paths
set-up          setup/setup.tcl, dont_use.txt,         technology set-up: cell lists, layer
                cells.txt, layer_rc.tcl                RC, stage margins
correlation     correlation.rst                        layer RC and stage margins against the
                                                       extracted routed block
==============  =====================================  ======================================

The SDC files are generated by flow/handoff_sdc.tcl from the block's
constraints. Each port budget counts from a named register clock pin, the one
nearest the mean clock arrival at every corner (clk_core from
u_cfg/carrier[2].active_enable$_DFF_PN0_/CLK, clk_link from
u_lfifo/storage[4][30]$_DFF_P_/CLK in release 1.2), and the file sources
nothing. Its header names the pins and the mean arrival at each corner.

Each Liberty view is written in a session of its own, one corner and mode at a
time, because with several corners loaded every view would take the slow
corner's clock-to-output. The session reads the routed database, the corner's
cell and SRAM libraries, the corner's SPEF and the mode's hand-off SDC without
its driving cells, since the model would otherwise count the clock port's
driver into every arc. The timing model is then written from the timer
(write_timing_model). Every arc therefore includes the block's clock tree, and
each output arc has a late table and an early one (the group with an
sdf_cond). Three things are added to the written model:

- Recovery and removal on the reset pins. rst_core_n and rst_link_n reach only
  asynchronous clear pins, which the timing model writes as setup and hold
  arcs. They are renamed recovery_rising and removal_rising. In the
  functional views the resets carry recovery arcs only, because the
  functional constraints bound them by set_max_delay and exempt them from
  hold (they are released through the synchronizers). The shift and capture
  views carry none, because both test modes hold the resets inactive.
- The block's leakage at the corner (cell_leakage_power, from the timer's
  power report): 89.8 uW slow, 19.1 uW typical and 42.7 uW fast in
  release 1.2 (88.6, 19.0 and 42.6 uW in 1.1).
- The SRAM temperature. The kit has no -40 C SRAM view, so the fast views
  time the SRAMs with the kit's fast_1p32V_m55C models (characterized at
  -55 C) beside the -40 C cells. The fast views say so in a comment at the top
  and in the library's comment attribute. The worst hold path of every mode
  ends at an SRAM (a byte mask of u_chan/u_hist0 in release 1.2, the enable
  of u_hop/u_bank1 in 1.1), so that hold figure rests on the -55 C model.

The Liberty views leave out the following:

- The internal crossing bounds (set_max_delay between the link FIFO's
  registers), which do not reach the ports.
- Arcs on scan_mode, which every mode holds by case analysis, and on scan_en
  outside the capture views (it is held at 0 in the functional views and at 1
  in the shift views). scan_in and scan_out have their shift arcs in the
  shift views, and scan_en its setup and hold arcs in the capture views.
- Internal and switching power, which depend on the chip's activity.
- The Liberty revision of the sign-off. The sign-off times with the OpenROAD
  platform's copy of the kit's Liberty (revision 0.1.3) and the views use the
  kit's installed one (revision 0.1.4), which puts the report outputs about
  0.1 ns later at the slow corner and cost the block's worst internal path
  of release 1.1 0.24 ns; on 1.2 the hand-off reports' worst setup slack is
  0.105 ns below the sign-off's, on another path, not taken apart (the
  NPRACH detector bank flow, section Timing figures).

What the chip provides
----------------------

- clk_core at 115.2 MHz and clk_link at 61.44 MHz, unrelated, with a link
  period of 1.75 to 2.0 core periods, each within the uncertainty above (0.26 ns setup and 0.05 ns hold on clk_core, 0.49 ns on
  clk_link), each driven as by a sg13g2_buf_8 into a pin load of about
  0.02 pF, and both at 25 MHz for scan test.
- rst_core_n and rst_link_n, sequenced as in section Reset sequencing.
- Drivers as strong as sg13g2_buf_4 on every other input, no more than 20 fF
  on every output, and the port budgets of section Clocks.
- TopMetal2 straps 10 um wide every 200 um on each net, VDD at y = 100 +
  200 k um and VSS at y = 200 + 200 k um from the block's south edge, with a
  via array on each stripe they cross, and the chip's own share of the
  IR drop.
- The process monitor in the keep-out, which is free on every layer.
- Scan access from the tester to scan_in, scan_out, scan_en and scan_mode,
  with scan_en and scan_mode at 0 in functional mode, both resets at 1 during
  a scan test, and one clock pulsed in each capture cycle.
