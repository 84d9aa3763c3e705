NPRACH detector bank
====================

The NPRACH detector bank (``nprach_bank``) takes a 10 MHz LTE uplink band at
15.36 Msps over a 32-bit I/Q link and finds NB-IoT random-access preambles
(formats 0 and 1, 3.75 kHz tone spacing) on up to eight carriers. A
32-channel polyphase channelizer splits the band, a carrier shifter moves each
carrier to baseband at 240 ksps, a hop extractor turns each symbol group into
tone values and accumulates differential products by hop distance, and a
shared timing engine turns each candidate preamble into a timing advance and
a power. Detections leave as 32-bit words on a valid/ready stream.

The block is one flat level on IHP SG13G2 at 115.2 MHz with eight kit SRAM
macros. Ports, settings and report words are specified in the NPRACH detector bank
interface. This document specifies the function, the number formats, the
memories, the clocking and the floorplan.

Units
-----

============  ==============  =========  ====================================================
Instance      Module          Clock      Function
============  ==============  =========  ====================================================
u_link        link_rx         clk_link   input registers, word tagging, start/stop handshake
u_lfifo       link_fifo       both       8-entry asynchronous FIFO of {tag, data}
u_cfg         cfg_regs        clk_core   packet decoder, frame counter, shadow and active
                                         settings, coefficient write buffer
u_chan        channelizer     clk_core   history and coefficient macros, 4 MAC lanes,
                                         32-point FFT, phase correction
u_shift       carrier_shift   clk_core   channel capture, NCO and mixer, 4:1 decimating
                                         filter for 8 carriers
u_hop         hop_extract     clk_core   occasion and group schedule, symbol sums, 64-point
                                         DFT, hop pattern, differential products, bank mux
u_eng         timing_engine   clk_core   256-bin transform, peak search, threshold compare
u_rpt         report_fmt      clk_core   status slots, report FIFO, valid/ready
============  ==============  =========  ====================================================

SRAMs, clock gates, synchronizers and reset synchronizers are used only
through the wrappers ``sram_256x32``, ``sram_64x64``, ``sram_512x64``,
``clock_gate``, ``sync_2ff`` and ``reset_sync``. Every SRAM wrapper ties the
BIST inputs inactive and A_DLY to 1, as the macro datasheet asks.

Rates and cycle budgets
-----------------------

The core clock is 115.2 MHz. One input sample arrives every 7.5 core cycles
on average, so a channelizer frame of 16 samples lasts 120 cycles, a
decimated sample (240 ksps) lasts 480 cycles, and a 64-sample NPRACH symbol
lasts 30,720 cycles.

====================  ======================================================  ==============  ===========
Unit                  Work                                                    Budget          Load
====================  ======================================================  ==============  ===========
channelizer MACs      384 real MACs a frame on 4 lanes                        120 cycles      96 cycles
history macros        96 reads and 8 sample writes a frame each               120 cycles      104 + stalls
coefficient macro     96 reads a frame, writes only in idle cycles             120 cycles      96
FFT32                 80 radix-2 butterflies a frame                          120 cycles      80
carrier shifter       8 mixer products and, every 4th frame, 8 x 16 filter    480 cycles      72 accesses
                      products, two a cycle                                                   64 cycles
hop extractor DFT     N_sc bins x 64 samples a carrier and symbol group       161,280 cycles  24,576 at 8 x 48
timing engine         48 candidates x 8 carriers x 256 bins x 4 terms         460,800 cycles  393,216
====================  ======================================================  ==============  ===========

Sample writes stall the MAC read stream by one cycle each, so a frame takes at
most 112 cycles of its 120 and the channelizer keeps a margin of 7% against
clock tolerance. The link delivers a frame in 64 link cycles, so the
channelizer keeps up while 64 T_link >= 112 T_core, that is for a link period
of at least 1.75 core periods (a link clock up to 65.83 MHz at the nominal
core clock, or a core clock down to 107.5 MHz at the nominal link clock).
Every other unit has a larger margin at that edge, and a slower link only
adds idle cycles, so this is the fast edge of the link rate range that the
interface specification states (Link rate). At the fast edge the 16 stall
cycles of a frame are its only cycles without a MAC read, which still drain
coefficient words faster than one in 16 link cycles. Coefficient writes use only the cycles in which the MAC
stream issues no read (idle and stall cycles, 24 in every 120), so they never
slow the channelizer.

The engine load of 393,216 lane-cycles is 85% of the 4 ms (460,800-cycle)
report deadline at one lane. The extractor has the first carrier's products
ready about 4,100 cycles after the last group and all eight after about
33,000, and the engine takes 49,172 cycles a carrier at 48 candidates, so the
last end-of-period word leaves about 398,000 cycles after the last symbol group
at the link (the workload run measures it).

Number formats
--------------

Every value is two's complement. ``x >>> n`` is an arithmetic shift right
(truncation towards minus infinity). ``satN(x)`` clamps ``x`` to the range of
an N-bit signed number. Complex values are handled as two real components with
the same rule applied to each. No other rounding takes place.

Twiddle table
~~~~~~~~~~~~~

All units share one table of unit phasors. The quarter-wave table is
``Q[i] = round(32767 * sin(pi * i / 128))`` for i = 0 to 64. The phasor
``tw(m) = C(m) + j S(m)`` approximates ``32767 * exp(+j 2 pi m / 256)`` and is
built from Q with k = m mod 256, quadrant u = k >> 6 and r = k mod 64:

========  ==========  ==========
u         C(m)        S(m)
========  ==========  ==========
0         Q[64 - r]   Q[r]
1         -Q[r]       Q[64 - r]
2         -Q[64 - r]  -Q[r]
3         Q[r]        -Q[64 - r]
========  ==========  ==========

Link samples
~~~~~~~~~~~~

An input sample is x[i] = I + jQ with I = link_data[31:16] and
Q = link_data[15:0]. The index i counts samples from the alignment mark
(see Frame alignment), which is sample 0.

Channelizer
-----------

The channelizer is an oversampled polyphase analysis bank with M = 32
channels, decimation D = 16 and a 192-tap programmable prototype h[j]. The
coefficients are 16-bit numbers in Q3.13 (value = h / 8192). A prototype with
unity channel gain sums to 32 x 8192 = 262,144.

Samples with negative index (history from before the alignment mark) are
read as zero. A frame that is still being computed when a new alignment mark
arrives may read history that the new samples have overwritten; its outputs
come before chan_first and are not used.

Frame n holds samples 16n to 16n + 15 and is computed once sample 16n + 15 has
been written. For p = 0 to 31, with 40-bit accumulation::

    v_n[p] = sat16( ( sum over m = 0..5 of h[p + 32m] * x[16n + 15 - p - 32m] ) >>> 13 )

A 32-point transform with positive exponent follows, as five radix-2
decimation-in-frequency stages on a register array X[0..31] loaded with
X[p] = v_n[p]. Stage s (s = 0 to 4) has span h_s = 16 >> s. For each block
base b (a multiple of 2 h_s) and each j = 0 to h_s - 1, with u = b + j,
a = X[u] and c = X[u + h_s]::

    X[u]       = (a + c) >>> 1
    d          = a - c                                   (17 bits)
    X[u + h_s] = sat16( (d * tw(8 * j * 2^s)) >>> 16 )

where ``(d * tw) >>> 16`` is (d_re C - d_im S) >>> 16 and (d_re S + d_im C) >>> 16.
Channel k is then read from X[bitrev5(k)]. Phase correction negates channel k
in frame n when both k and n are odd (negation is sat16(-y))::

    y_k[n] = (-1)^(k n) X[bitrev5(k)]

For an input tone at k x 480 kHz and a prototype with unity channel gain,
y_k[n] carries the tone at its input amplitude, with a fixed phase of
exp(+j 2 pi 15 k / 32) that the differential products remove.

The channel outputs have a rate of 960 ksps. Channel k is centred on
k x 480 kHz, with channels 16 to 31 on negative frequencies.

Memory use
~~~~~~~~~~

History macro u_hist0 holds even-indexed samples and u_hist1 odd-indexed ones,
sample i at address (i >> 1) mod 256, as {I, Q}. The coefficient macro holds
two banks of 96 words at addresses 0 to 95 (bank 0) and 128 to 223 (bank 1).
Word w = (p >> 1) + 16 m (p even) holds h[p + 32m] in bits 15:0 and
h[p + 1 + 32m] in bits 31:16. Coefficient writes go to the loading bank one
16-bit half at a time with the bit mask. A swap makes the loading bank live
between two frames. Bank 0 is live after a core reset; the macro contents are
kept by a reset and are undefined at power-up.

The MAC lanes work on branch pairs (p, p + 1), p even, m = 0 to 5, in the
order p = 0, 2, .., 30 and m = 0 to 5 within each pair. Each cycle reads one
word of each macro, and the four lanes form the I and Q products of both
branches. Every lane has a two-stage multiplier and a one-cycle 40-bit
accumulation loop.

Carrier shifter
---------------

Each carrier c has an active channel ch (0 to 31) and a 16-bit NCO word w.
The NCO phase is reset to zero in the alignment frame and advances by w in
every frame after it::

    phi[0] = 0,  phi[n + 1] = (phi[n] + w) mod 65536

The mixer uses the top eight phase bits::

    (C, S) = tw(phi[n] >> 8)
    m[n]_re = sat16( (y_re C + y_im S) >>> 15 )
    m[n]_im = sat16( (y_im C - y_re S) >>> 15 )

with y = y_ch[n]. A carrier at channel frequency plus w x 960 kHz / 65536 is
moved to 0 Hz. The carrier is then filtered and decimated by 4 with a fixed
16-tap filter, one output in every fourth frame (the filter is symmetric, so
each product takes the pre-added pair of samples of g[j] and g[15 - j])::

    r[q] = sat16( ( sum over j = 0..15 of g[j] * m[4q + 3 - j] ) >>> 15 )

g = 36, -30, -421, -857, -279, 2287, 6274, 9374, 9374, 6274, 2287, -279,
-857, -421, -30, 36 (sum 32,768). Its response is -1.1 dB at 90 kHz, -7 dB
at 150 kHz and -43 dB at 240 kHz, which is the alias rejection that the
integration notes quote. The outputs r[0] to r[5] depend on history and filter
state from before the alignment mark and are undefined.

The NCO word and the channel of frame n are the active settings at the time
frame n is mixed. Settings copied at the frame mark of decimated sample 2400 a
are used from channelizer frame 9600 a + 4 on, and phi[n + 1] = phi[n] + w(n),
with w(n) the word used in frame n.

The state macro u_state holds 8 words a carrier (carrier c at addresses 8c to
8c + 7): the last 16 mixer outputs m, two complex samples of 32 bits a word,
written one half at a time with the bit mask. Sample m[n] sits at word
8c + ((n mod 16) >> 1), bits 31:0 when n is even and 63:32 when n is odd.

The shifter captures the eight selected channel outputs of a frame as the FFT
delivers them, because the next frame overwrites the FFT array.

Occasions and symbol groups
---------------------------

Timing counts decimated samples q from the alignment mark. A radio frame is
2,400 decimated samples, so radio frame mark a (a = 0 for the alignment
mark) is at q = 2400 a.

A carrier's occasion starts at a frame mark with frame number n_f when the
carrier is enabled, the frame number is valid, the bank is aligned, the
carrier is not busy and n_f mod (P / 10) = 0, where P is the period in
milliseconds. The rule reads the active settings, also while the carrier is
busy. Its symbol group g (g = 0 to 4R - 1, R repetitions) starts at::

    q_g = q_mark + 240 T_s + D_W + g L + 9600 floor(g / 256)

with T_s the start time in milliseconds, D_W = 3 the window delay, and L = 336
(format 0) or 384 (format 1). The last term is the 40 ms gap that TS 36.211
section 10.1.6.1 inserts after every 64 repetitions (256 symbol groups). The
cyclic prefix is C = 16 (format 0) or 64 (format 1) samples, and the five
symbols follow it.

The window delay D_W places the symbol windows 3 samples after the nominal
group start, so that the channelizer and decimator delay (about 2.4 decimated
samples) stays inside the cyclic prefix.

A carrier is busy from the frame mark that starts its occasion until its
end-of-period word has entered its status slot. An occasion that falls due
while the carrier is busy is skipped with a status word (interface, section
Report stream).

Symbol sums and tone values
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The five symbols of group g are summed sample by sample before the transform,
which gives the sum of the five 64-point transforms::

    z_g[k] = sum over s = 0..4 of ( r[q_g + C + 64 s + k] >>> 3 ),   k = 0..63

Each term lies in [-4096, 4095], so the 16-bit sum cannot overflow.

The carrier's subcarriers are numbered 0 to 47. Subcarrier s lies on bin
b_s = (s - 24) mod 64, because the NCO setting includes the NPRACH half tone.
For every subcarrier s of the configured set (offset <= s < offset + N_sc),
with exact accumulation::

    T_g[s] = sat16( ( sum over n = 0..63 of z_g[n] * conj(tw(4 (b_s n mod 64))) ) >>> 18 )

A tone of amplitude A at the shifter output gives a tone value of magnitude about 5 A.

Hop pattern
~~~~~~~~~~~

Candidate c (c = 0 to N_sc - 1) is the preamble whose first subcarrier is
offset + c. Its subcarrier in group i is s_c(i) = offset + 12 floor(c / 12) +
n_c(i), with the hop rule of TS 36.211 section 10.1.6.1:

- n_c(0) = c mod 12
- n_c(4t) = (n_c(0) + f(t)) mod 12 for t >= 1
- n_c(4t + 1) = n_c(4t) + 1 if n_c(4t) is even, else n_c(4t) - 1
- n_c(4t + 2) = n_c(4t + 1) + 6 if n_c(4t + 1) < 6, else n_c(4t + 1) - 6
- n_c(4t + 3) = n_c(4t + 2) + 1 if n_c(4t + 2) is even, else n_c(4t + 2) - 1

with f(-1) = 0 and::

    f(t) = ( f(t - 1) + ( sum over n = 10t+1..10t+9 of c_gold(n) 2^(n - 10t - 1) ) mod 11 + 1 ) mod 12

c_gold is the length-31 Gold sequence of TS 36.211 section 7.2 with
c_init = cell identity. Within repetition t the three hops are d0 = n(4t+1) -
n(4t), d1 = n(4t+2) - n(4t+1) and d2 = n(4t+3) - n(4t+2): d0 and d2 are +1 and
-1 in either order, and d1 is +6 or -6.

Differential products
~~~~~~~~~~~~~~~~~~~~~

Each candidate keeps four 24-bit complex terms, one for each hop distance
(+1, -1, +6, -6). For each pair of groups (i, i + 1) inside a repetition
(i mod 4 = 0, 1 or 2) the extractor forms::

    P = conj(T_i[s_c(i)]) * T_(i+1)[s_c(i+1)]          (33 bits, exact)
    term_d = sat24( term_d + (P >>> (8 + log2 R)) )

where d is the hop of that pair. In the first repetition (i < 4) the product
is written instead of added, and the 6-hop term that the repetition does not
make is written with zero, so no clearing pass is needed and nothing from an
earlier period or from power-up content is read. The shift by log2 R keeps
the sum of R products inside 24 bits at the same input level.

Timing engine
-------------

When a carrier's last products are written, the carrier joins the engine's
queue. The engine takes carriers in queue order (carriers whose last groups end
on the same decimated sample in ascending carrier number) and candidates in
ascending order. For candidate c, with the timing offset K (8 bits, interface section Global
settings) and bins b = 0 to B - 1, where B = 64 for format 0 and 256 for
format 1 (the cyclic prefix)::

    e    = max(0, n - 20), n the smallest number with every component of the
           four terms in [-2^n, 2^n)
    t_d  = term_d >>> e
    S_b  = sum over d in {+1, -1, +6, -6} of t_d * tw(d (b + K))         (exact)
    S'_b = sat20( S_b >>> 19 )
    E_b  = S'_re^2 + S'_im^2                                               (40 bits, unsigned)

Terms are sat24, so the block exponent e is 0 to 3 and every shifted term lies
in [-2^20, 2^20). Because no twiddle component exceeds 32,767, the magnitude of S_b stays
below 2^38 and S' never saturates, so a strong preamble keeps its peak. Since
tw(-m) is exactly conj(tw(m)) in the table, a lane may pre-add the +d and -d
terms and form each bin with two real products a cycle; the result is the
same. At one repetition the timing advance is exact from an amplitude of
about 150 at the shifter output (tone values of about 750); below that S' has too few
bits and the bin can be off by one. Tone values saturate above an amplitude
of about 6,550. The peak b* is the smallest b with the largest E_b. The timing
advance is b* in units of 1/(256 x 3.75 kHz) = 1.0417 us, counted from zero
delay at the link.

The reported power is E_b* x 4^e in a 15-bit floating format: for a value V
below 1024 the field is V; otherwise, with x = (index of the highest set bit of
V) - 9, it is {x[4:0], (V >> x)[9:0]}, and 15'h7FFF when x exceeds 31. The
format orders like an unsigned number, so the candidate is detected when the
power field is at least THRESHOLD[14:0].

The timing offset K takes out the delay of the channelizer and decimator that
the window delay leaves over (about 2.4 bins). Its reset value is -2
(8'hFE); with a prototype of another delay the user sets K so that a preamble
at zero delay is reported in bin 0.

With ENGINE_LANES = 2 the engine takes candidates in pairs (c, c + 1) and
reports them in ascending order, so the word order does not depend on the lane
count.

Memories of the hop extractor
-----------------------------

Bank k (u_bank0 to u_bank3) holds carriers 2k (addresses 0 to 255) and 2k + 1
(addresses 256 to 511). Within a carrier's 256 words:

===========  ======================================================================
Words        Contents
===========  ======================================================================
0 to 63      symbol sums, two buffers of 32 words selected by group parity: group g
             uses words 32 (g mod 2) + (k >> 1), sample k in bits 31:0 (k even) or
             63:32 (k odd), each {re[15:0], im[15:0]}
64 to 111    tone values, word 64 + (s - offset): T of the latest even group in
             bits 31:0, of the latest odd group in bits 63:32
112 to 255   differential products, words 112 + 3c to 114 + 3c for candidate c: a
             192-bit record with term +1 in bits 47:0, -1 in 95:48, +6 in 143:96
             and -6 in 191:144, each {re[23:0], im[23:0]}; word k of the three
             holds record bits 64k + 63 to 64k
===========  ======================================================================

Symbol 0 of a group writes its half-word and symbols 1 to 4 add to it. The
DFT of group g reads its buffer while group g + 1 fills the other. The
extractor has priority on each bank; the engine's reads wait. The engine reads
a carrier's products only after its last group, and the next occasion of that
carrier cannot start while it is busy.

Every macro has its request (address, data, enables) registered next to its
pins and its read data registered next to its pins, because the slow-corner
access time (6.5 ns for 512x64, 5.2 ns for 256x32 and 64x64) leaves about
1.2 ns of the 8.68 ns cycle. The bank mux between the extractor, the engine
and the four banks is a further registered stage.

Frame alignment and frame number
--------------------------------

After a core reset, and after a link reset, the bank is not aligned and the
frame number is not valid. The first frame mark (link tag 2) that the core
reads while not aligned becomes the alignment mark: it is sample 0, channelizer
frame 0 starts with it, the NCO phases are reset, and the decimation phase
follows (r[q] in frame 4q + 3). Later frame marks are expected exactly 153,600
samples apart. A mark elsewhere is reported with a status word and otherwise
ignored, and a radio frame that ends without a mark still counts. At its end
the frame number steps, and the settings copy and the occasion check are made
as at a mark.

The frame number is set by the FRAME setting, which gives the number of the
next frame mark; it is valid from that mark and counts modulo 1024 at each
later mark. The occasion rule therefore follows the standard across the
1024-frame wrap: with a 240 ms period an occasion falls at frame 1008 and the
next at frame 0, 16 frames later.

A link reset leaves the settings unchanged but clears the alignment and the
frame number and aborts every busy carrier. No occasion starts again until a
FRAME setting has been received and the channelizer has aligned to a new mark.

Clocks, resets and modes
------------------------

==========  ==========================  ============================
Clock       Period                      Relation
==========  ==========================  ============================
clk_core    8.680 ns (115.2 MHz)        asynchronous to clk_link
clk_link    16.276 ns (61.44 MHz)       asynchronous to clk_core
==========  ==========================  ============================

======  ======================  ===========================  ==========================
Mode    Constraints             Clocks                       Held
======  ======================  ===========================  ==========================
func    constraints/func.sdc    functional periods           scan_en = 0, scan_mode = 0
shift   constraints/shift.sdc   both at 40 ns (25 MHz)       scan_en = 1, scan_mode = 1
======  ======================  ===========================  ==========================

Each domain has its own active-low reset (rst_core_n, rst_link_n). A
``reset_sync`` of that domain captures the input asynchronously and passes it
through two more flip-flops, so the registers take the reset at the second
rising edge after it asserts and leave it at the fourth after it releases. A
register therefore never sees a reset change inside a clock cycle. rpt_valid
alone is cleared as soon as rst_core_n asserts. In scan mode the
synchronizers are bypassed so that the tester controls reset.

Link FIFO and reset handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link FIFO has eight entries of {tag[1:0], data[31:0]}, a Gray write
pointer in clk_link and a Gray read pointer in clk_core, each synchronized by
two flip-flops into the other domain. Storage words are read only behind the
synchronized write pointer (a qualified crossing).

Neither domain's reset touches the FIFO pointers, so a reset of one domain
can never make a pointer jump while the other side reads it. The pointers are
reset only when both resets are asserted together (power-up), through a
``reset_sync`` in each domain. Instead, the two sides run a start/stop
handshake over two synchronized flags:

- ``run`` (clk_link): the link side pushes words only while run is set, and
  only from the second link cycle after it was set.
- ``ready`` (clk_core): set by the core when it is out of reset and sees run
  clear; cleared by a core reset.

The link side copies the synchronized ready into run, and a link reset clears
run at the edge at which the link domain takes it. While the core sees run clear, it flushes the FIFO every cycle
(read pointer := synchronized write pointer) and decodes nothing. Flushing is
synchronous, so it never disturbs a register that the reset does not clear,
and it continues for as long as run is seen clear, so a pointer update that
arrives late is flushed too.

A link reset alone therefore empties the FIFO, aborts every busy carrier with
an abort word, clears the alignment and the frame number, and keeps the
settings. A core reset alone clears settings and all detection state, drops
rpt_valid and stops the link side from pushing until the core is out of reset.
A reset pulse of any length is held by its ``reset_sync`` until a clock edge
has sampled it, so the domain takes every reset for at least one cycle. run
then stays clear for at least two more link cycles, while the ready
synchronizer leaves its reset, and ready stays clear until the core sees run
clear, so the other side's two-flip-flop synchronizer always sees the flag
clear.

Crossings
~~~~~~~~~

The only crossings are the two Gray pointers, the FIFO storage (qualified by
the synchronized write pointer), the run and ready flags, and the reset
inputs. Every one is bounded by set_max_delay of at most 8.68 ns with
-ignore_clock_latency and set_false_path -hold. No clock groups are used.

Clock gating and scan
~~~~~~~~~~~~~~~~~~~~~

Clock gates (``clock_gate`` around sg13g2_slgcp_1, test enable from scan_en)
gate the MAC lanes, the FFT32 array entries and its butterfly, the polyphase
output buffer, the carrier shifter's capture registers, phase ring and
datapath, the extractor's DFT datapath, each engine lane and the settings
registers. No latch is used outside the clock gates.

Every flip-flop is a scan flip-flop. There are eight chains (scan_in[7:0],
scan_out[7:0]): chain 7 holds the clk_link flip-flops, chains 0 to 6 the
clk_core flip-flops, balanced, so no chain changes clock and no lock-up latch
is needed. No chain ends on a synchronizer's first stage. The scan ports are
declared in the RTL, with scan_out tied low there, and the chains are stitched
after the first global placement.

Timing structure
----------------

Every path is one cycle: 8.68 ns at slow_1p08V_125C, 5% OCV, 0.26 ns of
setup uncertainty and scan flip-flops in place. The kit's extraction rules
are nominal only, so the slow corner takes the nominal capacitance times 1.12
with nominal wire resistance, as the sign-off does (0.88 at the fast corner).
Wire resistance at 125 C is not in these figures. The NPRACH detector bank
flow, section Timing figures, estimates what it costs. The MAC loop of
each lane (product into a 40-bit accumulator) is one cycle by design; its
16 x 16 multiplier is split over two stages ahead of it, and the history and
coefficient words are registered at their macros before the multiplier. The
engine lane is pipelined the same way: twiddle from the quarter-wave table,
registered; pre-add and real products over two stages; accumulation;
magnitude squared over two stages; peak compare; power format. No multicycle
path is used.

The kit's SRAM input hold times (about 1.0 ns slow, 0.4 ns fast) exceed a
flip-flop's clock-to-output (0.34 ns and 0.16 ns). The macro clock pins are
therefore taken about 0.5 ns earlier than the request registers in the clock
tree stage, which also adds read margin, and the rest is repaired at both
corners with margin.

Floorplan
---------

The outline is a 3:2 rectangle sized for 53% utilization: standard-cell area
after scan replacement plus macro area (799,362 um2), over the core area less
the keep-out. A square keep-out of one fifth of the die width sits at the
north-east corner for the chip's process monitor and holds no cell, wire or
grid of the block on any layer. The first synthesis fixes the figures, which
are given in the section Outline below.

- The four 512x64 strips form two rows of two in the south-east, below the
  keep-out. The top row is R0 with pins facing south, the bottom row MX with
  pins facing north, so all pin edges face one horizontal channel that opens
  onto the east edge. The extractor, bank mux and engine sit in that channel.
  The report formatter is placed above the top row, between it and the
  keep-out, and the report pins are on the east edge at its height.
  A vertical gap of at least 100 um between the strip columns carries
  north-south wires.
- The three 256x32 macros sit in a row along the north edge from the west
  corner, pins facing south onto the MAC lanes. The 64x64 sits east of that
  row and below the north edge, pins facing south, and the carrier shifter is
  placed around it.
- The link pins are on the west edge just below the history row, next to the
  link receiver, the link FIFO and the MAC lanes. Clocks, resets and scan pins
  are on the south edge, the clocks just west of the strips.
- Macro orientations are R0 and MX only, because the macros' supply pins run
  upright on Metal4 and must be crossed by Metal5 stripes. Macros have a 40 um
  halo.
- Signals route on Metal1 to Metal5. The grid is Metal1 rails, Metal5
  horizontal stripes (also over every macro) and TopMetal1 vertical stripes,
  which carry the block's supply pins. Nothing of the block is on TopMetal2.
  Static IR drop is at most 3% on VDD and on VSS.

Channelizer memories
~~~~~~~~~~~~~~~~~~~~

Every cycle of a frame each MAC lane takes one word from each history macro
and from the coefficient macro, and the product goes into the one-cycle
40-bit accumulation loop. In release 1.0 the three 256x32 macros stood on the
north edge against the keep-out (x 688 to 1,938 um), while the placer put the
lanes near x 350 um, so the read data crossed up to 1.2 mm of the die. The row
now starts at the west corner (x 10 to 1,260 um). The lanes are placed below
it at x 29 to 530 um, with the link receiver and the link FIFO between them
and the link pins. The filter-state macro keeps its place east of the row,
where the carrier shifter is placed around it (centre 1,533, 1,420 um).

The two rows were compared at placement (before the placement repair), both
with the pins of the section Pins, and after the clock tree and its repair,
release 1.0 against the present layout. Slacks are at the slow corner with
estimated parasitics:

==========================================  ==========  ==========  ==========  ==========
Figure                                      Placement   Placement   Tree        Tree
                                            north-east  west        1.0         west
==========================================  ==========  ==========  ==========  ==========
signal wire length, HPWL (m)                3.269       3.235       3.202       3.139
worst setup slack, all paths (ns)           -0.606      -0.051      1.112       1.034
MAC accumulation loop (ns)                  0.591       0.922       1.344       1.193
read register to MAC lane (ns)              0.046       -0.051      1.190       1.174
SRAM request into 256x32 pins (ns)          7.168       7.342       6.488       6.744
256x32 read data to read register (ns)      1.859       2.187       2.144       2.554
power, vectorless (mW)                      120         155         175         170
==========================================  ==========  ==========  ==========  ==========

The west row shortens the wiring by 1% at placement and 2% after the tree,
gives the MAC loop 0.33 ns more at placement and the SRAM read paths 0.3 to
0.4 ns more. The read register to lane path loses 0.1 ns at placement, because
u_hist1, the east macro of the row, stays about 1 mm from the lanes, and the
worst path of the placement moves from the timing engine to it at -0.05 ns,
which the placement repair takes up. After the tree every one of these paths
is above the repair margin, so the differences there are the repair's rather
than the floorplan's. At sign-off the worst setup slack of the functional mode
at slow_1p08V_125C rose from 0.991 ns (release 1.0, record r05) to 1.233 ns
in the merged build of release 1.1 (record r10). The vectorless power is not a
basis for the choice, because its activity propagation moves with the netlist
(the macros alone, which placement does not change, read 3.4 mW in one run and
5.9 mW in another). The die, the keep-out and the four strips are unchanged.

Pins
~~~~

Every pin is placed by position, not by the pin placer, so that every bus
runs in index order from the low coordinate up. The groups are placed as
follows (pitch 2.40 um on Metal2 and 2.10 um on Metal3):

=====  ==========================================  =====================================
Edge   Order from the low coordinate up            Position
=====  ==========================================  =====================================
east   rpt_valid, rpt_ready, rpt_data[0] to [31]    centred between the top strip row's
                                                    halo and the keep-out
west   link_data[0] to [31], link_tag[0], [1]       last pin at the history row's halo
south  rst_link_n, rst_core_n, scan_mode,           from the west corner of the core
       scan_en, then scan_in[n], scan_out[n]
       for n = 0 to 7
south  clk_link, clk_core                           20 and 40 um west of the strip halo
=====  ==========================================  =====================================

The report group follows the formatter. In release 1.0 the report pins stood
at y 554 to 623 um in the strip channel while the first placement put the
formatter at y 899 to 1,123 um, above the top strip row, and the output
rpt_data[30] was the block's worst path. The group is now centred on that
strip (y 991 to 1,061 um), and the formatter is placed at y 937 to 1,236 um.
The link group ends at the halo of the history row, so that the receiver and
the link FIFO sit between the pins and the MAC lanes. The clock pins are
placed where rows reach the south edge, because each clock pin has a buffer
on the first row above it (NPRACH detector bank integration notes, section
Clocks).

With the 1.0 macros, the ordered pins alone move the worst report output at
placement from +1.683 to +2.221 ns and the wire length from 3.271 to 3.269 m.

Outline and RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at the netlist of the first full synthesis: 60,969 cells
(1,033,390 um2), and 1,192,090 um2 after scan replacement. With the macros
(799,364 um2), 53% utilization over the core less the keep-out gives the
outline of the block:

==================  ==========================
die                 2,472.32 x 1,649.18 um
die area            4.077 mm2
core                10.08 to 2,461.92 um by 11.34 to 1,636.74 um
keep-out            494.46 um square at the north-east corner
utilization         53.1% at the start
==================  ==========================

The floorplan script finds the die width whose core, less the keep-out, holds
the cell and macro area at 53%, and rounds the core to whole sites and rows.
Its first version added the 10 um core margin on each side a second time after
that search, which made the die 20 um wider and, through the 3:2 aspect,
13 um taller. The core then held the same cells at 52.2%. With the margin
counted once the die area fell from 4.148 to 4.077 mm2. The remaining 0.1
point above 53% comes from the rows, which start on the 3.78 um row grid at
11.34 um rather than at the margin, so the core holds one row fewer than the
search assumed.

Changes after the freeze are made as ECOs on the routed database.

Size and lane count
-------------------

The architecture estimated about 35,000 cells at one engine lane against the
requirement's 32,000. The first synthesis measures 60,969 cells at one lane,
so the planned size of the bank is corrected to about 61,000 synthesized
cells (plus the clock tree and repair cells of layout). The locked ceiling of
64,000 (1.5 times for synthesis) still holds.

===============  ==========  =========  ==========================================
Unit             Estimate    Measured   Main cause of the difference
===============  ==========  =========  ==========================================
link and FIFO    800         1,517      34-bit storage in flip-flops, handshake
settings         2,000       3,753      shadow and active copies of 8 carriers
channelizer      11,000      19,251     two 1,024-bit arrays (polyphase outputs
                                        and FFT), seven multipliers
carrier shifter  4,500       5,777      capture registers and phase ring
hop extractor    8,000       18,045     four multipliers of the DFT, bank mux,
                                        eight group schedules
timing engine    6,000       9,815      exponent, power format, prefetch
report           500         2,751      8-word FIFO and nine status slots
===============  ==========  =========  ==========================================

ENGINE_LANES stays at 1. One lane meets the 4 ms report deadline with 14%
to spare (the workload run measures 397,563 of 460,800 cycles), and a second
lane would add about 8,200 cells. The design is neither padded nor cut to
reach a size.


Power
-----

Release 1.1 draws 62.1 mW on the workload (the sign-off's power figure, typical
corner, activity of the workload case on the routed netlist; record r10).
Release 1.2 is a full-layer revision that the chip takes as a drop-in and that
draws at most 50.0 mW on the same workload, with the function, the die, the
pins and the abstract of 1.1. The goal stands in signoff/nprach_bank.toml as
the specification's.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Record r12 breaks 1.1's figure down from the sign-off's own instance table and
activity (flow/power_breakdown.py, ``make power-breakdown``). In mW:

===============  ==========  ==========  =====  =============  =====  =====
Unit             flip-flops  clock tree  gates  combinational  SRAMs  total
===============  ==========  ==========  =====  =============  =====  =====
link and FIFO    1.01        0.58        0.00   0.21           0.00   1.80
settings         1.63        0.86        0.03   0.01           0.00   2.54
channelizer      13.67       3.18        0.12   6.99           6.34   30.31
carrier shifter  2.56        0.93        0.02   0.78           0.32   4.60
hop extractor    11.22       4.59        0.00   0.23           0.02   16.07
timing engine    1.89        0.66        0.00   0.45           0.00   3.00
report           2.82        0.92        0.00   0.00           0.00   3.74
total            34.80       11.72       0.17   8.67           6.68   62.06
===============  ==========  ==========  =====  =============  =====  =====

Leakage is 0.02 mW of the total and is counted in the unit totals. Flip-flops
and the clock tree that feeds them take three quarters. 6,111 of the 11,039
flip-flops sit behind one of the 78 clock gates; the other 4,928 take the free
clock in every cycle and use 21.9 mW, although 4,659 of them change their
output in fewer than 10% of the cycles (20.2 mW): SRAM wrapper request and data
registers, FIFO words, status slots and held operands. A running scan
flip-flop takes about 4.3 uW at the typical corner whether or not its data
moves, so the recovery lies in gating those registers. Of the gated groups only
the FFT's (558 flip-flops, open 78% of the time, 3.65 mW) and the MAC lanes'
(484, open 93%, 3.26 mW) still draw much. The SRAMs are already enabled only
for an access: the coefficient macro reads in 80% of the cycles and the
history macros read or write in 86%, which the channelizer's frame schedule
needs; the four hop banks are enabled 0.9% of the time.

Budget of release 1.2
~~~~~~~~~~~~~~~~~~~~~

===============  ========  ========  ===========================================
Unit             1.1 (mW)  1.2 (mW)  How
===============  ========  ========  ===========================================
link and FIFO    1.80      1.50      FIFO words behind their write enables
settings         2.54      1.80      packet, coefficient and counter registers
                                     gated by their writes
channelizer      30.31     27.50     read registers loaded after reads only,
                                     held pipeline and operand registers
carrier shifter  4.60      4.00      state wrapper and pipeline registers
hop extractor    16.07     7.50      SRAM wrappers, bank mux, queues, schedules
                                     and product terms gated
timing engine    3.00      2.80      held result and index registers
report           3.74      2.00      FIFO words and status slots gated
spare cells and  --        2.90      leakage of the spares, growth of the tree
margin                               behind the new gates
total            62.06     50.00
===============  ========  ========  ===========================================

Each RTL change of 1.2 cites the row of record r12 that calls for it
(table below, section RTL changes of release 1.2). The flow builds the tree
for the gates (each gate placed by the registers that it drives), recovers
cells on the slack that the stage margins of the flow manual leave, and
repairs hold only where a mode has a path. Each idea is judged at placement
with the project's power estimate on the workload's activity, which was first
correlated with the sign-off's figure on 1.1; the vectorless figures of the
floorplan table above are not used.

RTL changes of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each change answers a row of record r12 (its results and its list of
free-clock registers). Every new gate is the kit's clock gate behind the
``clock_gate`` wrapper, with its test enable on ``scan_en``, and opens in the
cycle in which its registers load; where a register used to hold through a
feedback mux, the mux is gone and the gate holds it. No latch is added. The
model, the bench and its cases are those of 1.1; each unit's change was run
through all twelve cases with its outputs compared cycle by cycle with 1.1's.

===============  ========================  ============================================  =========
Unit             Row of record r12         Change                                        Gates 1.1,
                                                                                         1.2
===============  ========================  ============================================  =========
link and FIFO    link and FIFO, 347        FIFO words and the head word gated by their   0, 9
                 free-clock bits           writes
settings         settings, 331 free-clock  packet, coefficient and counter registers     16, 27
                 bits (1.6 mW)             gated by their loads
channelizer      channelizer, 549          SRAM wrappers load data and mask on writes    50, 68
                 free-clock bits;          only and read registers in the cycle after a
                 u_mac_gate open 93%,      read; staging, frame and MAC pipeline stages
                 u_fft_gate 78%            and each FFT butterfly stage behind a gate
                                           of its own; inputs of gated FFT entries and
                                           branch pairs held between loads
carrier shifter  carrier shifter; state    decimator, tags, delay line and counters      10, 17
                 wrapper wdata_q and       gated; the state wrapper as the
                 rdata_q                   channelizer's
hop extractor    hop extractor, 2,550      bank wrappers (address on an access, data     1, 41
                 free-clock bits (11.0     and mask on writes, read register after
                 mW); banks' wdata_q,      reads), bank mux data and returns, job
                 wmask_q, rdata_q;         fields, product and pattern registers, queue
                 job_data, job_wdata;      words and pointers, schedule stages, counts
                 sums queue                and status: 2,472 of the 2,550 bits
timing engine    timing engine; lane gate  settings, results, counters and the lane's    1, 11
                 open 18%                  prefetched record words gated by their loads
report           report, 588 free-clock    FIFO words and status slots gated by their    0, 18
                 bits (2.8 mW)             writes
===============  ========================  ============================================  =========

The gates were counted in the final layouts of the 1.1 and 1.2 builds (78 and
191 gates).

Result of release 1.2
~~~~~~~~~~~~~~~~~~~~~

The sign-off gives 31.60 mW on the workload for the release build of 1.2
(record r14; the release run r15 on the same build). By unit, from the
sign-off's instance table (r14_breakdown_1.2.rst), against the budget:

===============  ========  ===========  ========
Unit             1.1 (mW)  Budget (mW)  1.2 (mW)
===============  ========  ===========  ========
link and FIFO    1.80      1.50         0.91
settings         2.54      1.80         0.40
channelizer      30.31     27.50        23.60
carrier shifter  4.60      4.00         2.73
hop extractor    16.07     7.50         2.06
timing engine    3.00      2.80         1.68
report           3.74      2.00         0.22
spare cells and  --        2.90         0.00
margin
total            62.06     50.00        31.60
===============  ========  ===========  ========

Every unit is under its budget. The channelizer keeps most of its power
because its MAC lanes and FFT stages work in 66 to 80% of the cycles and its
coefficient and history SRAMs are enabled in 80 to 86%; those are the next place to
look. The 826 spare and tie cells leak 0.14 uW, and the top level's cells
take 0.002 mW.
