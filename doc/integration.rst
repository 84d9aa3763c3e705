NPRACH detector bank integration notes
======================================

The NPRACH detector bank (``nprach_bank``) is one flat hard block on IHP
SG13G2 with eight kit SRAMs. Its die is 2,492.48 x 1,664.30 um with a square
keep-out of 498.5 um at the north-east corner. It runs on two asynchronous
clocks, takes the front end's samples and packets on a 32-bit link at its west
edge, and delivers report words on a valid/ready stream at its east edge.
These notes give what the chip needs to place, connect, supply and time it.
The ports, settings and report words are specified in the NPRACH detector
bank interface, and the function in the NPRACH detector bank plan.

Pins
----

Signal pins use Metal2 on the south edge and Metal3 on the west and east
edges. The positions below are those of the current layout, measured in um
from the block's south-west corner. The LEF view is the reference.

=============  =====  =====  =====  =========  ===================================
Port           Dir    Width  Edge   Layer      Position
=============  =====  =====  =====  =========  ===================================
link_data      in     32     west   Metal3     y 1,343.6 to 1,408.7
link_tag       in     2      west   Metal3     y 1,410.8 to 1,412.9
rpt_valid      out    1      east   Metal3     y 554.0
rpt_ready      in     1      east   Metal3     y 556.1
rpt_data       out    32     east   Metal3     y 558.2 to 623.3
scan_in        in     8      south  Metal2     x 11.5 to 760.3
rst_link_n     in     1      south  Metal2     x 613.9
rst_core_n     in     1      south  Metal2     x 616.3
scan_mode      in     1      south  Metal2     x 618.7
scan_out       out    8      south  Metal2     x 678.7 to 695.5
scan_en        in     1      south  Metal2     x 738.7
clk_link       in     1      south  Metal2     x 1,607.5
clk_core       in     1      south  Metal2     x 1,609.9
VDD, VSS       inout  1      top    TopMetal1  stripes (section Supply)
=============  =====  =====  =====  =========  ===================================

The block's timing assumes that every input is driven by a sg13g2_buf_4 (the
clocks by a sg13g2_buf_8) and that every output drives 20 fF. Signals must
reach the pins on Metal5 or below, because TopMetal1 carries the block's grid
and TopMetal2 belongs to the chip.

In functional mode scan_en and scan_mode must be 0. Each scan output is
gated with scan_mode, so it is 0 in functional mode.

Clocks
------

==========  =====================  ===============  ============
Clock       Functional             Scan shift       Relation
==========  =====================  ===============  ============
clk_core    115.2 MHz (8.680 ns)   25 MHz (40 ns)   asynchronous
clk_link    61.44 MHz (16.276 ns)  25 MHz (40 ns)   asynchronous
==========  =====================  ===============  ============

The two clocks have no phase or frequency relation, and the chip needs no
balancing between them. The block builds its own clock trees from the two
clock pins. Its constraints assume 0.26 ns of setup and 0.05 ns of hold
uncertainty on clk_core, and 0.49 ns on clk_link.

The port budgets that the chip must meet count from the mean arrival of the
clock at the block's registers, so the chip adds the insertion delay of the
block's clock tree when it times these ports:

==============================  =====================  ==========================
Ports                           Functional             Scan shift
==============================  =====================  ==========================
link_data, link_tag (clk_link)  input delay 7.3 ns     10 ns of the 40 ns cycle
rpt_data, rpt_valid (clk_core)  output delay 3.5 ns    10 ns of the 40 ns cycle
rpt_ready (clk_core)            input delay 3.5 ns     10 ns of the 40 ns cycle
scan ports                      3.5 ns either way      10 ns of the 40 ns cycle
==============================  =====================  ==========================

The 7.3 ns link budget allows for the front end on the far side of the die.
The report stream assumes that the L1 processor sits next to the east edge.
Chain 7 shifts on clk_link and chains 0 to 6 on clk_core, so scan_in[7] and
scan_out[7] are timed to clk_link.

Reset sequencing
----------------

Each clock domain has its own active-low reset. Both are asserted
asynchronously and released through a two-flop synchronizer in their own
domain, so each clock must run for a release to take effect. The chip must
follow these rules:

- At power-up both resets are asserted together. This is the only event that
  resets the link FIFO pointers.
- The resets may be released in either order. Link words are ignored for up
  to 12 link cycles after the later release, while the start handshake runs.
- Either reset may be asserted alone at any time, for any length. A link
  reset aborts busy carriers and keeps the settings. A core reset clears the
  settings and every report, and holds rpt_valid at 0 while it lasts.
- rpt_ready is not sampled while rst_core_n is asserted.
- After a scan test both resets are asserted together again, as at power-up,
  because shifting leaves every register, the FIFO pointers included, at an
  arbitrary value.

With scan_mode at 1 the synchronizers are bypassed and the tester drives the
resets directly. During shift both resets are held inactive.

Keep-out
--------

The keep-out is the square of 498.5 um at the north-east corner, from x =
1,993.98 um and y = 1,165.80 um to the die corner. It is reserved for the
chip's process monitor. The block places no cell, wire, supply stripe or pin
there. The layout holds an obstruction on every routing layer over the
keep-out to keep the block's own router out, and the area belongs to the chip
on every layer.

Supply
------

The block has one supply net of each kind, VDD and VSS, at the core voltage
(1.2 V typical). Its pins are the TopMetal1 stripes of its grid, 5 um wide
and vertical:

=====  ==========================  ========  ======================================
Net    Stripe centres              Stripes   Extent in y
=====  ==========================  ========  ======================================
VDD    x = 110.08 + 100 k um       24        about 11 to 1,652 um, and to 1,165.8 um
                                             east of the keep-out edge
VSS    x = 60.08 + 100 k um        25        the same
=====  ==========================  ========  ======================================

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
are 182 on VDD and 185 on VSS. They are listed in signoff/feeds.toml, which
``make feeds`` writes from the layout and the sign-off configuration includes
as the supply sources of the IR-drop analysis. ``make own-checks`` fails when
the file is missing or a point misses the stripes of its net. A chip that uses
another strap pitch, width or offset must change them in checks/feeds.tcl,
write the file again and repeat the analysis.

The specification limits the static IR drop of the block to 3% of the supply
on each rail, measured from these feed points. In the chip the drops of the
levels add. The drop from the chip's supply pads through its own grid and
straps to the feed points comes on top of the block's 3%, and the chip must
budget its own share in addition.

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

``make views`` builds every view from a clean checkout into
build/flow/views/, where contents.txt names each file and its corner.

=========  =================================  ======================================
View       File                               Contents
=========  =================================  ======================================
GDS        nprach_bank.gds                    merged with the kit's cells and macros
LEF        nprach_bank.lef                    abstract: pins on their edges,
                                              obstructions on Metal1 to Metal5,
                                              supply pins on TopMetal1
Liberty    nprach_bank_CORNER.lib             slow_1p08V_125C, typ_1p20V_25C,
                                              fast_1p32V_m40C, functional mode
netlist    nprach_bank.v                      final netlist with scan
SPEF       nprach_bank_CORNER.spef            extracted, capacitance scaled by
                                              corner (1.12 slow, 1.0 typ, 0.88 fast)
SDC        nprach_bank_func.sdc, _shift.sdc   constraints of each mode
=========  =================================  ======================================

The Liberty views leave out the internal crossing bounds (set_max_delay
between the link FIFO's registers), which do not reach the ports. The fast
view uses the kit's fast SRAM view, which is characterized at -55 C, with the
-40 C cells, because the kit has no -40 C SRAM view.
