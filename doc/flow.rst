NPRACH detector bank flow
=========================

The flow builds the NPRACH detector bank (``nprach_bank``) from its RTL to a
routed, extracted block and the views that chip integration takes. It is a
set of Tcl scripts, one for each stage, driven by make. Each layout stage
opens the database that the stage before it saved, does one step of the
implementation and saves its own database, so any stage can be run again from
its predecessor's checkpoint. A technology set-up script, run at build time,
reads the installed IHP SG13G2 kit and writes the cell lists, layer RC and
stage margins that every later step reads. It only removes cells from use or
adds margin, so the kit's rule decks apply unchanged.

The layout scripts use OpenROAD commands and variables only. The notes in
tools/ list which tool runs each step and its version. The figures in this
manual come from the build of release 1.1 (record r10), made from a fresh
clone with an empty build folder, unless another run is named; sections
Power, Stage margins and Timing figures also give those of release 1.2's
build (records r13 to r15). Its outline is
sized for 53% starting utilization (die 2,472.32 x 1,649.18 um).

Stages
------

Every layout stage sources flow/open.tcl. It reads flow/settings.tcl and
the set-up, reads the technology, cell and SRAM LEF views and the slow and
fast Liberty views, and opens the previous database with
constraints/func.sdc. A stage saves NAME.odb and NAME.def in build/flow and
logs to NAME.log there. The checks and pictures read the DEF, because the
checker can't read the layout tool's database.

=====================  ========================  ==========================================  ==============
Script                 Checkpoint                Work                                        Target
=====================  ========================  ==========================================  ==============
flow/tech_setup.tcl    build/tech/setup.tcl      cell lists, layer RC and margins from the   make tech
                                                 installed kit
tools/synth.tcl        build/synth/              synthesis to kit cells, with the count by   make synth
                       nprach_bank.v             unit in runs/cell_counts.rst
flow/floorplan.tcl     1_floorplan.odb           outline of release 1.0 (the search's die    make floorplan
                                                 reported), keep-out, rows, macros,
                                                 halos and pins
flow/scan_swap.tcl     2_scan_swap.odb           every flop replaced by its scan twin, SCE
                                                 on scan_en
flow/pdn.tcl           3_pdn.odb                 Metal1 rails, Metal5 and TopMetal1
                                                 stripes, grid cut and routing blocked in
                                                 the keep-out
flow/place.tcl         4_global_place.odb        timing-driven global placement at a
                                                 density of 0.62
flow/scan_stitch.tcl   5_scan_stitch.odb         eight chains by location, gated scan
                                                 outputs, incremental placement
flow/spare_cells.tcl   5_scan_stitch.odb         59 spare groups of ten cells on a grid,
                                                 inputs on tie cells (release 1.2)
flow/detail_place.tcl  6_detail_place.odb        electrical repair, legal rows, mirroring    make place
flow/place_repair.tcl  7_place_repair.odb        port buffers, electrical and setup repair
                                                 with ideal clocks
flow/cts.tcl           8_cts.odb                 clock pin buffers, clock trees, early
                                                 SRAM clocks, setup and hold repair at
                                                 both corners
flow/shift_hold.tcl    9_shift_hold.odb          hold repair under constraints/shift.sdc     make cts
                                                 and constraints/capture.sdc
flow/route.tcl         10_global_route.odb,      global route and repair, antenna diodes,    make route
                       11_route.odb              fill, detailed route on Metal1 to Metal5
flow/eco.tcl           12_eco.odb                extraction, repair to the sign-off limits,
                                                 routing again
flow/finish.tcl        13_final.odb, final.def   fill, grid and antenna checks, final        make final
                                                 netlist, SDC and SPEF
flow/gds.py            final.gds                 layout merged with the kit's cells and      make gds
                                                 macros
flow/views.tcl         views/                    LEF, SPEF at each corner, Liberty at each   make views
                                                 mode and corner
=====================  ========================  ==========================================  ==============

A stage without a target of its own is built by naming its database, for
example ``make build/flow/3_pdn.odb``. The shift-hold stage reads
constraints/shift.sdc and then constraints/capture.sdc, each in a session of
its own, in place of the functional constraints, and marks the cells it adds
as do-not-touch, so that the later repairs, which see no hold on those paths,
keep them. The routing stage saves 10_global_route.odb
between global and detailed routing. No stage starts from it. The finish
stage also writes final.odb, final.v, final.sdc and final.spef, and writes
the vias of final.def as plain shapes, so that the DEF reads with any
technology LEF of the kit.

Rebuilding
----------

make decides by content rather than by date, because a checkout or a copied
build folder carries new dates. Each stamped target keeps a file
TARGET.sha256 beside it, holding one hash over the bytes of all its
prerequisites. The netlist, every stage database, final.def, final.gds and
the LEF and Liberty views are stamped. make always enters their recipes, and
a recipe runs its step only when the target is missing or the hash differs
from the stamp. Otherwise it prints "inputs unchanged". The stamp is removed
before the step and written only after the step succeeds, so a stage that
failed runs again next time.

A layout stage depends on the database it starts from, its script,
flow/open.tcl, flow/settings.tcl, build/tech/setup.tcl and
constraints/func.sdc. A change to any of the last four runs every layout
stage again. The set-up itself is an ordinary date rule, rewritten whenever
flow/tech_setup.tcl or flow/settings.tcl is newer, and the stages after it
run only if its bytes changed. When the set-up script gained the cell lists
by class, its setup.tcl kept its bytes, and synthesis and every stage
reported their inputs unchanged.

One stage is run again by deleting its stamp, or by changing one of its
inputs, and naming its target::

    rm build/flow/8_cts.odb.sha256
    make build/flow/8_cts.odb

A later stage then runs again only when the database it starts from has
changed. The thread count is 4, set as THREADS in the Makefile for every tool
session and again as settings(threads) in flow/settings.tcl, which every
layout session applies. It stays fixed because the placer, the repairs and
the router share their work between threads and the result can depend on
that division. At a fixed count the same inputs give the same layout, so a
run repeats exactly.

Technology set-up
-----------------

flow/tech_setup.tcl runs in tclsh (``make tech``) and writes into
build/tech. It reads the kit under $PDK_ROOT/ihp-sg13g2/libs.ref and stops
with an error when a view it needs is missing. It takes the technology and
cell LEF of sg13g2_stdcell, one LEF for each of the three SRAMs
(RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist and
RM_IHPSG13_1P_512x64_c2_bm_bist) and the Liberty views by corner:

======  ================  ================  ==================================
Corner  Cell Liberty      SRAM Liberty      Used for
======  ================  ================  ==================================
slow    slow_1p08V_125C   slow_1p08V_125C   every layout stage, views, reports
typ     typ_1p20V_25C     typ_1p20V_25C     views and reports only
fast    fast_1p32V_m40C   fast_1p32V_m55C   every layout stage, views, reports
======  ================  ================  ==================================

The kit has no -40 C SRAM view, so the fast corner pairs the -40 C cells with
the SRAMs' -55 C view. Cell names are taken from the slow cell Liberty, so
the lists follow the kit's library. Every plain flop must have a scan twin,
and a negative stage margin stops the set-up. The extraction rules are the
kit's IHP_rcx_patterns.rules (libs.tech/librelane/openrcx), named in
flow/settings.tcl and used by the ECO, the finish stage and the correlation.
They are nominal only. Slow and fast parasitics are the nominal capacitance
times 1.12 and 0.88 (settings(rc_scale)), as the sign-off scales them, with
the resistance unchanged.

=============  ==================================================================
File           Contents
=============  ==================================================================
setup.tcl      the tech() array that every step sources: LEF and Liberty paths
               by corner, barred cells, hold cells, clock buffers, inverters and
               gates, scan pairs, fillers, tie cells, site, the path of
               layer_rc.tcl, and the setup and hold margins
dont_use.txt   the 19 barred cells, one a line
cells.txt      every list by class, for the hand-off
layer_rc.tcl   set_layer_rc for Metal1 to Metal5 at the slow and fast corners,
               and set_wire_rc for signals (Metal3 across, Metal2 up) and clocks
               (Metal5 across, Metal4 up)
=============  ==================================================================

The layer values are those of settings(layer_rc), per unit length at the
nominal corner, fitted to the extracted routed block of this design (section
Correlation). The platform values used before had five times the extracted
resistance, and the LEF's capacitance was 30 to 40% low, so the estimates on
global routes were 1.26 ns optimistic (run r03, First routed layout).

Cell lists
----------

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Class
     - Cells
     - Use and reason
   * - latches
     - sg13g2_dlhq_1, sg13g2_dlhr_1, sg13g2_dlhrq_1, sg13g2_dllr_1,
       sg13g2_dllrq_1
     - Barred. The clock gates are cells of their own, so the design needs
       no latch anywhere.
   * - tri-state drivers
     - sg13g2_ebufn_2, sg13g2_ebufn_4, sg13g2_ebufn_8, sg13g2_einvn_2,
       sg13g2_einvn_4, sg13g2_einvn_8
     - Barred. The block has no shared bus, and a net whose drivers are all
       off floats.
   * - drive-1 inverters and buffers
     - sg13g2_buf_1, sg13g2_inv_1
     - Barred. Buffers and inverters are placed to drive load, and on this
       die the repairs put them on long wires, where a drive-1 cell gives the
       slowest edges and turns an error in wire RC into the largest delay
       error. Logic cells of drive 1 stay in use.
   * - delay cells
     - sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1, sg13g2_dlygate4sd3_1
     - Barred except during hold repair, where each repair_timing -hold is
       wrapped in unset_dont_use and set_dont_use. The build of release 1.1
       (record r10) holds 2,079.
   * - clock gates
     - sg13g2_lgcp_1, sg13g2_slgcp_1
     - Barred from synthesis and repair. They are instantiated only by hand
       through the clock_gate wrapper (78 sg13g2_slgcp_1).
   * - bus keeper
     - sg13g2_sighold
     - Barred. No net is tri-stated, so none needs a keeper.
   * - clock-tree buffers
     - sg13g2_buf_4, sg13g2_buf_8, sg13g2_buf_16
     - The tree's buffer list, with sg13g2_buf_16 at the root. The trees of
       the build of release 1.1 (record r10) hold 1,365, 310 and 127 of
       them, and each clock pin drives one more sg13g2_buf_16.
   * - clock-tree inverters
     - sg13g2_inv_4, sg13g2_inv_8, sg13g2_inv_16
     - Listed for the tree. The tree stage passes only the buffers, so the
       trees have no clock inverter.
   * - flops and scan twins
     - sg13g2_dfrbp_1 and sg13g2_sdfrbp_1, sg13g2_dfrbp_2 and
       sg13g2_sdfrbp_2, sg13g2_dfrbpq_1 and sg13g2_sdfrbpq_1,
       sg13g2_dfrbpq_2 and sg13g2_sdfrbpq_2
     - Scan replacement, and the floorplan's area count after replacement.
   * - fill, decap and antenna cells
     - sg13g2_fill_1, sg13g2_fill_2, sg13g2_fill_4, sg13g2_fill_8,
       sg13g2_decap_4, sg13g2_decap_8, sg13g2_antennanp
     - Fill is placed before detailed routing and again at the finish. Decap
       cells are left out because they break the kit's Metal1 spacing rule.
       The diode serves antenna repair. The size check counts neither fill
       nor decap.

The tie cells are sg13g2_tiehi and sg13g2_tielo. The repairs and the port
buffers use sg13g2_buf_2 and stronger.

Stage margins
-------------

Each setup margin is the slack that the repairs of its stage must leave on
every path. It must cover the loss of worst slack from the end of that stage
to extracted routed timing. The hold repairs keep the setup margin of their
stage, so a hold cell can't take a path below it.

==============================  =======  ===================================================
Setting                         Value    Used by
==============================  =======  ===================================================
settings(setup_margin,place)    0.70 ns  setup repair after placement
settings(setup_margin,cts)      0.70 ns  setup and hold repair of the clock tree and
                                         shift-hold stages
settings(setup_margin,route)    0.15 ns  setup and hold repair on the global routes
settings(hold_margin)           0.10 ns  hold repair of the clock tree, shift-hold and
                                         routing stages
settings(eco_hold_margin)       0.05 ns  hold repair of the ECO, which repairs setup with
                                         no margin
==============================  =======  ===================================================

The worst slack (WNS) is taken over both corners at the end of each stage in
the build of release 1.1 (record r10). The correlation table takes the routed
block, extracted, in the ECO session before its repairs as the reference
(0.930 ns, at u_hop/u_jobs.u_dft.ri_low[24]). The sign-off times the final
block one corner at a time and finds 1.233 ns at the slow corner, on the
engine lane path from u_eng/twiddle_cos[10] to
u_eng/lanes[0].u_lane.product_high[29] (section Timing figures). Both losses
are given:

============  ======  ========  ======================  ======================
Stage         Margin  WNS (ns)  Loss to extracted       Loss to sign-off
                                (0.930 ns)              (1.233 ns)
============  ======  ========  ======================  ======================
placement     0.70    1.120     0.190                   -0.113
clock tree    0.70    1.030     0.100                   -0.203
global route  0.15    0.490     -0.440                  -0.743
============  ======  ========  ======================  ======================

In the build of release 1.2 (make correlation on the release build, record
r15) the extracted block before the ECO has 0.920 ns, and the sign-off
1.118 ns on the read data of hop bank 1:

============  ======  ========  ======================  ======================
Stage         Margin  WNS (ns)  Loss to extracted       Loss to sign-off
                                (0.920 ns)              (1.118 ns)
============  ======  ========  ======================  ======================
placement     0.70    0.850     -0.070                  -0.268
clock tree    0.70    0.890     -0.030                  -0.228
global route  0.15    0.420     -0.500                  -0.698
============  ======  ========  ======================  ======================

Every loss is negative, so each margin covers its stage with room, as in 1.1;
the recovery of cells on slack at placement and at the tree (section Power)
left 0.85 and 0.89 ns, above the 0.70 ns margin that it keeps.

The worst slack is a weak probe of what these margins protect. At placement
the worst endpoint is a read register of an extractor bank
(u_hop/u_bank0.rdata_q[17]), whose slack the SRAM access time sets. After the
tree it is the engine lane product that the sign-off also finds worst, and on
the extracted block before the ECO a product of the extractor's DFT. In
release 1.0 (record r05) the paths that lost most when the tree was built
were not the worst at any stage. The margin is sized for what the tree
changes:

- The SRAM clock pins are taken 0.50 ns ahead of their request registers
  (settings(macro_clock_early)), and a landing within 0.15 ns of that aim is
  accepted (settings(macro_clock_tolerance)). Placement times with ideal
  clocks, so each request path (register to SRAM address, data or enable)
  loses up to 0.65 ns when the tree is built. The placement margin is that
  figure, rounded up. In the build of release 1.1 (record r10) every SRAM
  clock landed before its aim and within the tolerance, the furthest that of
  u_hop/u_bank0, 0.14 ns before its aim and 0.64 ns ahead of its registers.
  Every path had at least 1.03 ns at the end of the tree stage.
- The tree adds skew and derated insertion delay. In the build of release
  1.1 clk_core has 10,708 sinks, 1.53 to 1.71 ns of insertion delay at the
  registers and 0.18 ns of skew. The constraints' 5% derates apply to that
  delay once it exists, and clock reconvergence pessimism removal gives back
  only the common part.
- A clock gate sits higher in the tree than the registers that launch its
  enable. The tree stage's report_clock_skew shows 1.39 ns of setup skew on
  clk_core, from u_chan/u_fft.busy_valid[1] (1.80 ns) to the clock-gate cell
  of u_chan/u_fft.u_fft_gate (0.65 ns), uncertainty included.

After the tree the early SRAM clocks are in the timing, and what is left to
lose is wire (detailed routes against estimates) and the ECO's hold cells.
The build of release 1.1 measured 0.10 ns for this, and run r05 0.14 ns. The
tree stage keeps the placement margin of 0.70 ns, which is larger than these
data require. A margin near the measured loss would leave too little slack
for the detours around the SRAM strips, where the requirements expect
estimated and extracted RC to part, and for a layer RC that drifts within its
5% limit as the layout changes. It would also save nothing measurable. The
placement repair with the 0.70 ns margin ended with less cell area than it
started with (report_design_area 2,043,223 um2 before, 2,037,456 um2 after,
release 1.1).

The routing margin is small because the estimate on global routes is
pessimistic for this block. The loss is -0.44 ns in the build of release 1.1
and in run r05, and -0.41 ns in run r03 against the block after its ECO. The
0.15 ns covers what detailed routing adds over the global routes, and the ECO
then repairs setup on the extracted block with no margin.

The hold margin covers the loss of hold slack from the estimates to the
extracted block:

=========================================  ==============
Point in the build of release 1.1          Worst hold (ns)
=========================================  ==============
clock tree stage, functional               0.100
shift-hold stage, shift mode               0.100
shift-hold stage, capture mode             0.100
global route, functional                   0.100
routed, extracted, before the ECO          0.050
after the ECO                              0.087
sign-off, func, fast corner                0.094
sign-off, shift, fast corner               0.094
sign-off, capture, fast corner             0.094
=========================================  ==============

Functional hold loses 0.05 ns to extraction, and the ECO repairs it again
with its own margin. Shift and capture hold are repaired only in their own
stage. Both test modes hold the resets, so their worst hold path at sign-off
is the functional one, the enable of the SRAM u_hop/u_bank1, about 0.01 ns
below the stage's figure. In release 1.0 shift hold was a reset removal and
lost 0.026 ns by sign-off (run r05). The margin covers both.

Power
-----

Release 1.2 draws at most 50.0 mW on the workload (the plan, section Power).
Its RTL gates the registers; the flow adds four things, each judged at
placement or at the shift-hold stage with ``make power-estimate`` (record r13,
which also gives the estimate's correlation with the sign-off on 1.1 and
1.2). Figures in this section are those of the build of release 1.2 unless
another run is named.

- Cells recovered on slack. After setup repair at placement and at the tree
  stage, ``repair_timing -recover_power 100`` resizes cells down on paths
  whose slack exceeds the stage's margin, which stays at 0.70 ns. At
  placement it resized 814 cells (766 down) and left 0.85 ns; at the tree
  stage 1,234 (574 down) with 0.89 ns left. The estimate gave 0.43 mW for it.
  On release 1.1 the tool took the recovery back at both stages (it saved no
  area), so it was worth nothing there.
- The clock tree. The tree builder moves each clock gate to the registers that
  it drives: the 191 gates lay 138 um from their registers' centroid at the
  median (912 um at most) before the tree and 12 um (333 um) after it
  (build/flow/clock_gates_placed.rpt and clock_tree.rpt). The roots of the
  187 trees, those below the clock gates included, are built from
  settings(clock_root_buffer), sg13g2_buf_16 (171 of them), and sg13g2_buf_8
  (16); below the roots the tree takes sg13g2_buf_4 and
  sg13g2_buf_8 alone (settings(clock_tree_buffers)), 0.25 mW less than with
  sg13g2_buf_16 allowed there, and the clock pins of the registers are held
  to 0.20 ns of slew at
  the slow corner (settings(clock_max_sink_slew)), since gates that drive up
  to eight registers with no buffer otherwise reached 156 ps at the typical
  corner against the sign-off's 150 ps. The tree has 2,276 cells with
  12.36 pF of inputs; release 1.1's had 1,804 cells with 10.09 pF and 78
  gates (``make clock-report``; the integration notes, section Clocks, give
  both by cell).
- Hold repair only where a mode has a path. constraints/shift.sdc cuts hold
  between the two clocks, whose shift-mode paths all end on functional pins
  that the scan mux deselects, since no chain changes clock. The shift-hold
  stage now keeps two cells, each listed with the path that needs it in
  build/flow/shift_hold.rpt and capture_hold.rpt: in shift mode the gated
  scan output of chain 7 (scan_out_buffer_7, resized to a delay cell) holds
  scan_out[7] against its output budget; in capture mode a buffer on the
  scan-enable pin of u_chan/u_fft.u_butterfly.sum_q[3] holds scan_en. Release
  1.1 kept about 45.
- Spare cells. flow/spare_cells.tcl adds 59 groups of ten (two NAND2, two
  NOR2, AND2, two INV, BUF, MUX2 and a scan flip-flop, all of drive 2 but the
  flip-flop) to the stitched database after the first global placement, so no
  chain takes their flip-flops: 590 cells, 1% of the 58,209 cells of the
  synthesized netlist, on a 208.7 um grid over the free core. Tie cells hold
  their inputs, low but for the flip-flop's reset; the gates and their ties
  are dont_touch, the flip-flop and its ties are not. Detailed placement
  makes them legal. ``make spare-check`` (flow/spare_check.tcl) checks the
  routed layout against the same grid, tells the spares that an ECO has
  connected from the unused ones, writes the table of the integration notes
  and refuses a copy with one input of an unused spare left open.

The die and the channel between the strip rows are those of release 1.1
(settings(die), settings(channel)): the gated RTL takes less area, and the
area search would have picked a die of 2,454.08 x 1,637.84 um and a channel
of 442.26 um, which moved the report pins. The floorplan stage stops if the
frozen outline or channel holds less than the logic needs. ``make
abstract-compare`` compares the abstract with release 1.1's, rebuilt from its
commit in build/reference/, pin by pin (layer, shape, direction and use), the
obstructions by area and each bus's order along its edge, and refuses a copy
with one pin moved by two tracks.

Correlation
-----------

``make correlation`` checks both measured results of the flow.
flow/correlation.tcl reads the LEF views and build/flow/final.def, extracts the block with the
kit's rules (extract_parasitics) and writes correlation.spef.
flow/correlation.py then reads each routed net's length on each of Metal1 to
Metal5 and its via count from the DEF, and the sum of its resistors and its
total capacitance from the SPEF. Nets shorter than 5 um are left out. The R
and C per unit length of each layer, and per via, are fitted by least
squares, each net weighted by the inverse of its length, since the scatter
grows with length. The fitted capacitance is scaled by corner as the
sign-off scales it, and each layer's R and C in layer_rc.tcl must lie within
5% of the fit. The margin table takes the last worst slack of
7_place_repair.log and 8_cts.log, the first of 11_route.log (after repair on
the global routes) and the first of 12_eco.log after the extraction. A stage
fails when its margin is smaller than its loss or a figure is missing. The
script writes build/flow/correlation.rst and ends with an error on any
failure. It is not stamped, so each run extracts again (about 80 s).

Layer RC of the build of release 1.1 (record r10), fitted over 63,171 routed
nets of 5 um and longer, with 20.07 ohm and 0.043 fF per via:

========  ======  =========  ========  ========  ======  ========  ========  ======
Layer     Corner  Wire (mm)  R ohm/um  R fitted  R off   C fF/um   C fitted  C off
========  ======  =========  ========  ========  ======  ========  ========  ======
Metal1    fast    79.5       0.6960    0.7105    -2.0%   0.0924    0.0914    1.1%
Metal2    fast    1065.6     0.4370    0.4467    -2.2%   0.1135    0.1144    -0.8%
Metal3    fast    1470.3     0.4410    0.4388    0.5%    0.1390    0.1385    0.4%
Metal4    fast    654.1      0.4340    0.4371    -0.7%   0.1250    0.1230    1.6%
Metal5    fast    552.2      0.4400    0.4406    -0.1%   0.1162    0.1132    2.7%
Metal1    slow    79.5       0.6960    0.7105    -2.0%   0.1176    0.1163    1.1%
Metal2    slow    1065.6     0.4370    0.4467    -2.2%   0.1445    0.1456    -0.8%
Metal3    slow    1470.3     0.4410    0.4388    0.5%    0.1770    0.1763    0.4%
Metal4    slow    654.1      0.4340    0.4371    -0.7%   0.1590    0.1565    1.6%
Metal5    slow    552.2      0.4400    0.4406    -0.1%   0.1478    0.1440    2.7%
========  ======  =========  ========  ========  ======  ========  ========  ======

Because the rules are nominal only, the slow and fast rows are one fit scaled
and deviate alike. Metal5 capacitance, at 2.7%, is nearest the limit.

The second table of correlation.rst holds each stage's margin, WNS and loss
against the extracted block before the ECO. For the build of release 1.1
these are the margin, WNS and first loss columns of the table in section
Stage margins, and every stage is covered.

Run time
--------

make writes the wall time of each stamped step into times.txt beside its
output. In the build of release 1.1 (record r10), a fresh clone built with
``make signoff`` at 4 threads while other runs shared the machine, the steps
took:

==========================  ===========  ================================================
Step                        Seconds      Notes
==========================  ===========  ================================================
synthesis                   33           the set-up takes under 1 s
floorplan                   1
scan replacement            1
power grid                  2
global placement            5
scan stitching              3
detailed placement          11
placement repair            24
clock tree                  44
shift-mode hold             8            shift and capture constraints
routing                     78           global route and repair, detailed route and
                                         antenna check
ECO                         29           two extractions and detailed routing again
finish                      16
GDS                         15
LEF view                    1
SPEF                        58           one extraction, written at three corners
hand-off constraints        521          one session a mode, three modes
Liberty views               159          one session a view, nine views
total to the views          1,009
sign-off command            7,314        run r05, at 14 cores, most of it the 96
                                         gate-level runs
own checks                  22           run r05
correlation                 about 80     run r05, a new extraction of the routed block
==========================  ===========  ================================================

The last three rows are those of run r05, because the sign-off run of the
build of release 1.1 had not finished when these figures were taken.

In the release build of 1.2 (the second build of its clone, at 5c755d7,
build/flow/times.txt) the stages from floorplan to GDS took 1 to 64 s each,
205 s in all: the clock tree 38 s, scan stitching with the spare cells 3 s.
The sign-off command of release run r15 took 8,012 s at 14 cores,
the mutant and gate-level checks most of it.

Own checks
----------

The project's own checks hold the layout to the targets that the sign-off
command does not measure. check-floorplan, check-place and
check-place-faults run in continuous integration on every landing. Each
check passes only on exit status 0, and its fault target passes only when
every broken input is refused with its own message.

===================  =============================================  ======================================
Target               Holds the layout to                            Broken input refused
===================  =============================================  ======================================
check-floorplan      3:2 outline and 53% at the start within one    one 512x64 strip of the placed DEF
                     point, then on the placed DEF an empty         turned a quarter
                     keep-out blocked on every routing layer, pin
                     sides, macro rows and orientations, a strip
                     gap of 100 um, clear halos, nothing on
                     TopMetal2, eight balanced chains by clock
check-place          global placement against constraints/func.sdc  see check-place-faults
                     with every query matched and every endpoint
                     and port timed, legal macros, supply pins on
                     VDD and VSS, a connected grid
check-place-faults   check-place on copies from                     a port that does not exist, report
                     tests/cases/place_faults.py                    outputs without delay, a 256x32 macro
                                                                    in the keep-out, an open SRAM supply
own-checks           scan shift through every chain, no control     see own-checks-faults
                     output unknown after reset and one status
                     word for a misplaced frame mark (layout and
                     synthesized netlists), 53% at the start,
                     cell counts, feed points on their stripes
own-checks-faults    own-checks on broken copies                    chain 3 cut, the flop behind rpt_valid
                                                                    without reset, the link FIFO pointers
                                                                    without reset, the channelizer four
                                                                    times, no netlist, feed points 25 um
                                                                    east, no feed model
feeds                writes signoff/feeds.toml, where the chip's    checked by own-checks
                     TopMetal2 straps fall on the block's stripes
reset-assertion      in the synthesized netlist, no register,       the link domain's reset taken from
                     clock gate or SRAM input reads a flop that a   its synchronizer's second stage
                     reset clears inside a cycle without being
                     cleared by it (also in own-checks and CI)
reset-timing         the resets' assertion paths on the routed       see reset-timing-faults
                     layout with the clear arcs timed: setup at
                     the slow corner, hold at the fast one, each
                     domain
reset-timing-faults  reset-timing with both periods cut in a copy    the link domain's setup miss
                     of the hand-off constraints
===================  =============================================  ======================================

own-checks runs on the placed design unless CHECKED_DEF names another, and
``make signoff`` runs it on final.def. A reset asserts at a clock edge, and
its tree must clear the flops in time for the registers behind them, which the
sign-off does not time because the timer leaves the clear arcs out. The
repairs at placement, after the tree and in the ECO stage time those arcs,
with rst_core_n to rpt_valid false, and reset-timing checks the result. The scan and reset checks run in the
simulator named in tools/.

Hand-off set
------------

``make handoff`` builds the views, the timing reports and the correlation
tables, and collects them in build/handoff. The views check then runs on
the collected set itself, and contents.txt names every file. ``make
signoff`` builds the set after the sign-off command and the own checks.

===============================================  ==============================================
File                                             Contents
===============================================  ==============================================
nprach_bank.odb, nprach_bank.def                 routed database and DEF (final.odb, final.def)
nprach_bank.gds                                  layout merged with the kit's cells and macros
nprach_bank.lef                                  abstract
nprach_bank.v                                    final netlist with scan
nprach_bank_CORNER.lib                           timing view of the functional mode for
                                                 slow_1p08V_125C, typ_1p20V_25C and
                                                 fast_1p32V_m40C
nprach_bank_MODE_CORNER.lib                      timing view of each test mode (shift and
                                                 capture) at the same corners
nprach_bank_CORNER.spef                          parasitics, extracted as the sign-off
                                                 extracts them, capacitance scaled by corner
nprach_bank_MODE.sdc                             constraints of each mode (func, shift and
                                                 capture) with every port budget resolved
                                                 (flow/handoff_sdc.tcl)
timing/MODE_CORNER.rpt                           extracted timing: summary, clock latency,
                                                 slew, capacitance and fanout violators, worst
                                                 setup and hold paths
setup/                                           setup.tcl, dont_use.txt, cells.txt,
                                                 layer_rc.tcl
correlation.rst                                  layer RC and stage margin tables
contents.txt                                     list of the set
===============================================  ==============================================

The views and reports are made in four steps, each in a session of its own.
flow/views.tcl extracts the routed DEF with the kit's rules, as the sign-off
does, and writes one SPEF a corner with the capacitance scaled through its
unit. flow/handoff_sdc.tcl then reads constraints/MODE.sdc once for each mode
on the extracted block with all three corners loaded and writes it out
resolved. Each port budget there counts from a named clock pin, the register
nearest the mean clock arrival at every corner, and nothing is sourced, so
the file reads in any timer. The Liberty views (flow/views.tcl, one corner
and mode a session) and the timing reports (flow/timing_reports.tcl) read
exactly these files. constraints/ stays the input of the flow and the
sign-off.

The timing reports cover the functional mode at all three corners and the
shift and capture modes at the slow and fast corners. They time the routed
DEF in OpenROAD's own timer. The build of release 1.1 (record r10) gives:

=======  ================  ==============  =============
Mode     Corner            Setup WNS (ns)  Hold WNS (ns)
=======  ================  ==============  =============
func     slow_1p08V_125C   0.992           0.237
func     typ_1p20V_25C     3.177           0.159
func     fast_1p32V_m40C   3.773           0.084
shift    slow_1p08V_125C   26.797          0.237
shift    fast_1p32V_m40C   28.513          0.084
capture  slow_1p08V_125C   6.021           0.237
capture  fast_1p32V_m40C   7.669           0.084
=======  ================  ==============  =============

Sign-off run
------------

``make signoff`` builds the GDS and runs the sign-off of
signoff/nprach_bank.toml into build/signoff/nprach_bank, with its output in
build/signoff/nprach_bank.log. The own checks, spare-check, abstract-compare,
the hand-off set, reset-timing and reset-timing-faults follow on the same
build. Every step runs even when one
fails, and the target fails if any of them failed. Continuous integration
runs the sign-off's checks on the sources (lock, design, bench, coverage and
mutants) on the same configuration. signoff/nprach_bank_extra_rules.toml is
the same configuration with the deck's extra rules, for a run of the drc
check alone on the final GDS (``--only drc``).

Release 1.3 was a metal-only ECO on release 1.2.1's routed database. Its
patches, sign-off configuration and scripts are kept in eco/ and are not part
of the build. They run from commit ``66c8684``, whose Makefile has the
targets eco-src, eco-final and picture-eco.

Timing figures
--------------

The figures quoted for the block are the sign-off's. For release 1.2 they
come from the run that renewed the sign-off record on the release build
(record r14), and the hand-off reports of the same build (record r15) give:

=======  ================  ========  ========  ========  ========
Mode     Corner            Setup,    Setup,    Hold,     Hold,
                           sign-off  hand-off  sign-off  hand-off
                           (ns)      (ns)      (ns)      (ns)
=======  ================  ========  ========  ========  ========
func     slow_1p08V_125C   1.118     1.013     0.286     0.270
func     typ_1p20V_25C     3.281     3.196     0.177     0.163
func     fast_1p32V_m40C   3.893     3.834     0.108     0.096
shift    slow_1p08V_125C   27.153    27.042    0.286     0.270
shift    fast_1p32V_m40C   28.551    28.531    0.108     0.096
capture  slow_1p08V_125C   6.937     6.925     0.286     0.270
capture  fast_1p32V_m40C   8.047     8.042     0.108     0.094
=======  ================  ========  ========  ========  ========

The sign-off's worst setup path of 1.2 is the read data of an SRAM
(u_hop/u_bank1, A_DOUT[55] into rdata_q[55], +1.118 ns), where the SRAM's
access time sets most of the arrival. The hand-off report's is the engine
lane's twiddle product, as in 1.1 (u_eng/twiddle_sin[9] to
u_eng/lanes[0].u_lane.product_high[27], +1.013 ns), a deep logic path of the
kind on which the Liberty revision was measured to be the whole difference
in 1.1 (below). The session with the sign-off's Liberty copies was not
repeated on 1.2, so the two figures are not taken apart. The worst hold path
of the hand-off reports is a byte mask of u_chan/u_hist0 at the fast corner
(+0.096 ns) in func and shift, and scan_en into a butterfly register's scan
enable in capture (+0.094 ns).

The rest of this section is release 1.1's, from the sign-off's timing of its
build (record r10). The hand-off reports time the same layout and are checked
against it mode by mode:

=======  ================  ========  ========  ========  ========
Mode     Corner            Setup,    Setup,    Hold,     Hold,
                           sign-off  hand-off  sign-off  hand-off
                           (ns)      (ns)      (ns)      (ns)
=======  ================  ========  ========  ========  ========
func     slow_1p08V_125C   1.233     0.992     0.267     0.237
func     typ_1p20V_25C     3.234     3.177     0.170     0.159
func     fast_1p32V_m40C   3.836     3.773     0.094     0.084
shift    slow_1p08V_125C   26.883    26.797    0.267     0.237
shift    fast_1p32V_m40C   28.530    28.513    0.094     0.084
capture  slow_1p08V_125C   6.045     6.021     0.267     0.237
capture  fast_1p32V_m40C   7.682     7.669     0.094     0.084
=======  ================  ========  ========  ========  ========

Both find the same worst setup and hold endpoints in every mode and corner
but one. At typ_1p20V_25C the hand-off report's worst functional setup path
ends at u_rpt/fifo_used[3] and the sign-off's at rpt_data[24]. The block's worst
setup path runs from u_eng/twiddle_cos[10] to
u_eng/lanes[0].u_lane.product_high[29], through the twiddle product of an
engine lane. Its worst hold path is the same in every mode at the fast
corner, the enable of the SRAM u_hop/u_bank1 from u_hop/u_bank1.enable_q. The
report outputs, the worst paths of release 1.0, have about 2.0 ns in the
functional mode at the slow corner.

The sign-off times the standard cells and two SRAMs with the OpenROAD
platform's copies of the kit's Liberty (revision 0.1.3), and the flow, the
views and the hand-off reports with the kit's installed Liberty (revision
0.1.4). On the worst setup path this is the whole difference. An OpenROAD
session on the same DEF, SPEF and hand-off constraints, with the sign-off's
Liberty copies in place of the installed ones, gives the sign-off's figure:

=====================================  ===========  ====================  ===========
Worst setup path, func, slow (ns)      Sign-off     Hand-off constraints  Hand-off
                                                    and Liberty 0.1.3     report
=====================================  ===========  ====================  ===========
slack                                  +1.233       +1.234                +0.992
data arrival                           8.334        8.335                 8.557
data required                          9.567        9.569                 9.548
=====================================  ===========  ====================  ===========

The revision takes 0.222 ns of arrival and 0.021 ns of required time on this
path of 36 logic cells, 0.24 ns of slack in all. On the worst report output
(rpt_data[24]) the same session gives +2.062 ns (arrival 4.517 ns), and the
installed Liberty +1.977 ns (arrival 4.616 ns). The other modes and corners,
and the hold figures, were not taken apart in the same way.

Three causes of difference were measured on release 1.0's routed block
(record r05), one at a time, on its worst path, the output rpt_data[30].
There the hand-off report first gave +0.796 ns against the sign-off's
+0.991 ns, and after the changes below +0.934 ns:

- The layout tool's timer took the reference clock of the output budgets
  0.14 ns earlier than OpenROAD's timer does, with the same constraints,
  parasitics and libraries (required 6.469 against 6.607 ns). The reports
  are therefore timed in OpenROAD. The reference pin itself moved nothing:
  the pin that the sign-off picks and the one in the hand-off constraints had
  the same clock arrival (1.49 to 1.69 ns at the slow corner).
- The flow's own extraction (final.spef) is not the sign-off's. With the
  sign-off's extraction the arrival rose by 0.016 ns. The views now extract
  the DEF as the sign-off does, and their SPEF equals its parasitics but for
  the 0.02% that its copy of the technology LEF gives.
- The Liberty revision left 0.074 ns of arrival and 0.018 ns of reference
  clock on rpt_data[30], 0.057 ns of slack in all. With the sign-off's
  libraries the hand-off arrival was 5.600 ns against the sign-off's
  5.598 ns. Functional hold was 0.009 ns apart, all of it the Liberty
  revision.

Shift hold of release 1.0 was a reset removal (rst_core_n into
u_ptr_link_rst.first at the fast corner), 0.024 ns apart. The sign-off picks
a reference pin for each corner, and the hand-off constraints one pin for all
three, whose fast clock arrival was 0.012 ns earlier (0.635 against
0.647 ns). The other 0.012 ns was the Liberty revision. Release 1.1 holds
both resets in the shift and capture modes, so that check is no longer made.

The extraction rules are nominal only, so the slow corner is the nominal
capacitance times 1.12 with nominal resistance. The kit gives aluminium
interconnect a temperature coefficient of 0.00353 per kelvin (TC1 of
Rparasitic in libs.tech/ngspice/models/resistors_mod.lib), which is 1.35 times
the nominal resistance at 125 C. ``make wire-resistance`` times the routed
block at the slow corner twice, in OpenROAD with the hand-off constraints,
once with the slow SPEF as extracted and once with its resistance unit scaled
by 1.353, and reports the same endpoints. On release 1.2's build (record r18):

=============================================  ===========  ===========
Endpoint                                       Nominal R    R x 1.353
=============================================  ===========  ===========
u_eng/lanes[0].u_lane.product_high[27]         1.013        0.998
u_hop/u_bank1.rdata_q[55]                      1.085        1.076
u_hop/u_bank1.rdata_q[50]                      1.096        1.082
u_ptr_core_rst.first (recovery)                2.066        1.972
u_core_rst.first (recovery)                    2.632        2.556
u_link/valid_q (clk_link)                      6.100        6.085
=============================================  ===========  ===========

Of the 48 endpoints timed (the worst twelve of each path group), the data
paths lose at most 0.015 ns and the reset recovery checks up to 0.094 ns,
all well inside the slow corner's slack. On release 1.0 (record
r05, the layout tool's timer) the worst path lost 0.014 ns and no path more
than 0.06 ns.
