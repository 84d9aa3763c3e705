Verification
============

The bank is verified against a bit-exact reference model (model/) and a
self-checking top-level testbench (tb/). The model is written from the plan
and the interface specification; the testbench is written from the same
documents by another author. Both generate the link stimulus from the test
signal defined below, so a test case is a short list of settings and
preambles, and the model supplies the expected report words.

Test signal
-----------

The test signal is defined in integers, so that the testbench and the model
produce the same link samples bit for bit.

A case starts with a number of idle link cycles, then sends samples in every
fourth link cycle (link cycles 4u + 3 after the start, u = 0, 1, ..). Sample
u = 0 carries the first frame mark (tag 2), and every sample u that is a
multiple of 153,600 carries a frame mark. Packet words are sent in link
cycles that carry no sample, at the link cycles that the case gives.

Input sample u is::

    x[u] = sat16( N[u] + sum over active preambles of p(u) )     (each component)

A preamble is given by its carrier frequency word F_c, candidate subcarrier
set (offset, N_sc), candidate c, cell identity, format, repetitions R, the
input sample u_0 at which its first symbol group starts (before delay), its
delay tau in input samples, and its amplitude A. Its group g starts at
u_g = u_0 + 64 (g L + 9600 floor(g / 256)). For a sample u with
v = u - tau - u_g in [0, 64 L), the preamble contributes::

    phase = ( (v - 64 C) * F ) mod 2^32
    F     = ( F_c + (s_c(g) - 24) * 2^20 ) mod 2^32
    p(u)  = ( A * tw(phase >> 24) ) >>> 15

where s_c(g) is the candidate's subcarrier in group g (plan, Hop pattern), C
the cyclic prefix and L the group length in decimated samples, and tw the
shared twiddle table. F_c = channel x 2^27 + w x 2^12 (mod 2^32) places a
carrier at channel ch with NCO word w, with w taken as a signed 16-bit
number. A tone of subcarrier s then lies exactly on bin
(s - 24) mod 64 after the carrier shifter.

The noise N[u] comes from a 32-bit xorshift generator with the case's seed
(nonzero), advanced once for the I component and once for the Q component of
every sample, in that order::

    x ^= x << 13;  x ^= x >> 17;  x ^= x << 5     (unsigned 32-bit)
    N  = ((x >> 16) & (2^b - 1)) - 2^(b - 1)

with b the case's noise width in bits (b = 0 gives no noise and leaves the
generator unused).

Case files
----------

Each test case is a file of 32-bit words in hexadecimal, one word a line,
written by model/gen_cases.py into tests/cases/ and read by the testbench
with ``$readmemh``. Comment lines (``//``) may appear only at the top, and the
first one says that the file is generated. The generator runs the reference
model on the case and stores the report words that the model expects, so a
case file holds the stimulus and the expected result together.

Link cycle 0 is the first rising edge of clk_link after the testbench has
released both resets and waited 16 link cycles. Input sample u (test signal
above) is sent in link cycle S0 + 4u, and every other link cycle carries a
packet word from the case or idle (tag 0, data 0). The link is driven as
scheduled during a reset event as well, so the words of that time reach a
design that must ignore them. The link period is 16.276 ns unless an event of
kind 7 changes it, and clk_core runs at the period that the sign-off passes
(8.68 ns).

The file starts with a header of 16 words:

=====  ======================================================================
Word   Contents
=====  ======================================================================
0      32'h4E505243
1      link cycles to simulate, from link cycle 0
2      S0, the link cycle of sample 0 (the first frame mark)
3      noise seed (nonzero when word 4 is nonzero)
4      noise width b in bits, 0 for no noise
5      number of preamble records NP
6      number of packet records NK
7      number of event records NX
8      number of expected report words NE
9      latency reference link cycle, 0 when the case gives no latency figure
10     flags: bit 0 back-pressure case, bit 1 rpt_ready from a random pattern
11     packet words in the first link cycle after a reset ends
12     time of the rising clk_link edge of link cycle 0 in ps when the words
       depend on the clock edges (Link FIFO edge by edge), else 0
13     the clk_core period in ps in such a case, else 0
14-15  0
=====  ======================================================================

The records follow in this order:

- NP preamble records of 10 words: F_c, offset, N_sc, candidate c, cell
  identity, format, log2 R, u_0, tau (input samples) and amplitude A, as the
  test signal defines them.
- NK packet records of 2 words: link cycle and packet word, in ascending link
  cycle and never in a sample cycle.
- NX event records of 3 words: link cycle, kind and duration in link cycles.
- NE expected report words, in the order in which they must leave rpt_data.

=====  ==========================================================================
Event  Action of the testbench
=====  ==========================================================================
1      rst_link_n low for the duration, from that link cycle on
2      rst_core_n low for the duration
3      rst_core_n low for 3 ns, starting 1 ns after that link cycle's rising edge
4      rpt_ready held low for the duration, over the normal rpt_ready drive
5      rst_link_n low for 3 ns (duration ignored)
6      the sample of that link cycle carries tag 2 (a misplaced frame mark)
7      from the rising edge of that link cycle on, clk_link edges are the duration
       apart, in ps (an even number from 10,000 to 40,000)
=====  ==========================================================================

Events of kind 7 come in link cycle order. The testbench times every other
event from the link cycle edges that these periods give.

In a back-pressure case (flag bit 0) the testbench checks that the received
detections form an ordered subsequence of the expected list, and that each
end-of-period word satisfies received plus dropped equal to found. The
expected end-of-period words of such a case carry a drop count of 0.

The latency reference is the link cycle of the last input sample that the
last symbol group of the measured occasion uses, sample 64 (q_g + L) - 1
after the alignment mark for the last group g. The testbench prints
``FIGURE report_latency_cycles N``, with N the clk_core periods from the
rising clk_link edge of that cycle to the cycle in which the last
end-of-period word (code 48) is taken. The specification's limit is 460,800.

Default prototype
~~~~~~~~~~~~~~~~~

Every case loads the same 192-tap prototype: a sinc cut at 480 kHz under a
Kaiser window (beta 7), scaled so that the taps sum to exactly 262,144 (the
two centre taps take the rounding error). It is symmetric, so its delay is
95.5 input samples, and its largest tap is 16,357.

==================  ===============
Frequency           Response
==================  ===============
0 to 330 kHz        -0.06 to 0 dB
480 kHz             -6.0 dB
630 kHz             -43 dB
700 kHz and above   below -72 dB
==================  ===============

Because the response at 480 kHz is -6 dB, the sums of the prototype's
polyphase branches range from 0 to twice the average. A single tone above
about half of full scale at the link therefore saturates v_n[p] in the
channelizer, and the cases keep the sum of their preamble amplitudes and the
noise below 16,384.

A case loads the prototype with 192 COEF_WRITE words, one every 16 link
cycles, and a COEF_SWAP, all before sample 0, and loads it again after every
core reset.

Timing that the model does not fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The report words depend on a few internal delays that the specification
bounds but does not fix. The generator keeps every case away from them and
stops with an error when a case would depend on one:

- A carrier's search ends within 4 ms (245,760 link cycles) of the last
  sample of its last group. No frame mark that could change that carrier,
  no reset, no change of TIMING_OFFSET and no status word falls inside that
  window. In a case whose link runs faster than nominal against the core
  clock, this bound and the other margins counted in link cycles grow by the
  ratio of the nominal link period to the shortest one.
- Words in a reset, in the first link cycle after it, and up to 64 link
  cycles after it: only the first cycle after a reset carries a packet, which
  must be ignored. A packet word before a reset is decoded when it enters the
  link FIFO more than three core periods before the reset asserts, and lost
  when the reset asserts before it enters (interface specification, Words
  before a reset). A packet in between before a link reset alone rewrites a
  setting with its current value. Before a core reset, alone or with the link
  reset, any packet but a coefficient word may fall in between, and no
  coefficient word falls in the 256 link cycles before it. A frame mark acts
  when the core takes it from the link FIFO, so no frame mark, misplaced or
  not, falls in the 32 link cycles before a link reset.
- COEF_WRITE words drain at no less than one in 16 link cycles and no more
  than 0.375 a link cycle while samples stream (r - 1.5 a link cycle when the
  link period is r core periods and r is above 1.875). The drop count of a load
  must be the same at both rates, or saturated at 16,383. A swap that is
  accepted while samples stream takes effect at a frame that no used sample
  depends on. A COEF_WRITE after a swap arrives either before the buffer can
  have drained at the higher rate, so that it is dropped, or after the swap
  has taken effect at the lower rate.
- Channelizer history and decimator state from before the alignment mark
  count as zero in the model and are never used by an occasion.
- A stretch of link cycles beyond the fast edge of the link rate range must
  lose samples for sure: its backlog of 1/4 - r/7 samples a link cycle must
  reach twice the 64 samples that the channelizer, the link FIFO and the
  receiver can hold. No packet, frame mark or reset falls in it or in twice
  the time that the next stretch needs to drain 64 samples. After it, every
  frame mark of the same alignment gives status word 52, no occasion of that
  alignment may still use samples, none may become due, and no packet
  arrives until a reset. The model of release 1.3 follows most such stretches
  edge by edge instead, and lets a reset end them (Link overrun).

Settings copied at the frame mark of decimated sample 2400a reach the carrier
shifter from channelizer frame 9600a + 4 on, and the NCO phase of a frame is
the phase of the frame before plus the word that frame used. The model and
the RTL must agree on this, because the NCO phase of every later frame
depends on it.

Cases
~~~~~

The link time is what the testbench simulates. All cases use the default
prototype and 12 subcarriers of format 0 at one repetition unless the table
says otherwise.

============  ==========  ===============================================================
Case          Link time   Contents
============  ==========  ===============================================================
smoke         14.5 ms     one carrier, one preamble, no noise, the carrier's settings first
                          in back-to-back link cycles with ENABLE fourth
workload      18.5 ms     eight aligned carriers, format 1, 48 subcarriers, one or two
                          preambles each with noise, latency reference
reset_link    24.5 ms     rst_link_n in an occasion with a packet in flight, a packet
                          in the first cycle after it, FRAME again, realignment and a
                          detected occasion at the next mark
reset_core    24.5 ms     rst_core_n in an occasion and a 3 ns pulse right behind a
                          burst of TIMING_OFFSET writes, each followed by a packet in
                          the first cycle after it and a full reload, then a detected
                          occasion
backpressure  15.9 ms     eight carriers at threshold 0, rpt_ready low for 1 ms while
                          they report; in release 1.3 (19.8 ms) a full link FIFO
                          ended by a core reset alone follows (Link overrun)
reset_busy    60.1 ms     a misplaced frame mark (status 52), then eight carriers at
                          threshold 0 with rpt_ready low from before their search
                          into a core reset after it, the report FIFO full and the
                          end-of-period words in their slots, and a packet in the
                          first cycle after the reset, then over five frame marks
                          FRAME and ENABLE words from 100 samples before to 150
                          after a mark, down to the first and second link cycle
                          after it, link resets of 4 link cycles 101, 450 and 799
                          core cycles after due marks, which abort exactly the
                          carriers that the mark started (status 49), and a skipped
                          occasion (status 50)
coef_rate     14.5 ms     a half-gain prototype loaded at the rate bound and swapped, a
                          write while that swap waits, which refuses the next swap
                          (status 51 with 1), a load far over the bound refused
                          (status 51 with 16,383), and a detection that shows the
                          half-gain bank is live
config_mid    24.5 ms     settings of a busy and an idle carrier written in an
                          occasion: the busy one finishes with the old settings and
                          skips its next occasion (status 50), the idle one starts
                          with the new ones; a misplaced frame mark (status 52)
ghost         44.5 ms     48 subcarriers at two repetitions with strong preambles, then
                          12 subcarriers at one repetition with none
cells         20.3 ms     cell identities 1 and 503 at two repetitions, 24 subcarriers,
                          a preamble on every candidate of the carrier with cell 503,
                          and a format 1 carrier that shares its memory bank
delays        28.8 ms     preambles at 0, 50 and 260 us, the last in format 1, with the
                          link period at the fast edge (15.19 ns); after the searches
                          8,192 link cycles at 13.02 ns lose samples, the next mark is
                          misplaced (status 52), a link reset follows at the nominal
                          period, and the mark after it aligns the bank without a word;
                          in release 1.3 (29.2 ms) a packet lost just beyond the fast
                          edge and a full link FIFO ended by a link reset alone follow
                          (Link overrun)
levels        21.4 ms     a preamble of amplitude 6,000 at two repetitions, 1,200 and
                          150 at one, each reported in the bin of its delay, with the
                          link period at the slow edge (17.36 ns)
============  ==========  ===============================================================

reset_link also writes TIMING_OFFSET in the last cycles before its link
reset: 8'h10 four cycles ahead, the default 8'hFE three cycles ahead, which
must be applied, and 8'h20 in the reset's own cycle, which must be lost. The
threshold write two cycles ahead may or may not arrive and rewrites the
current value. reset_core ends its set-up with both resets at once, right
behind a burst of TIMING_OFFSET 8'h10 in every free cycle from 16 cycles
ahead up to the resets' own cycle, with 8'h30 in the first cycle after them
and a full reload. In both cases the detection at the next mark must carry
the default offset, which the testbench also checks against the preamble's
delay.

After its core reset, reset_busy loads the prototype again and runs over the
next five frame marks with the reset settings, and every occasion there ends
in a link reset. The alignment mark takes FRAME 1, at which carrier 0 is not
due, and FRAME 0 in the second link cycle after the mark is discarded by a
link reset 3,000 core cycles later, so no word comes. Before the second mark
FRAME 0 arrives 2 samples ahead, and ENABLE words for the eight carriers
follow the samples 30, 4 and 1 before the mark and 1, 2, 6, 30 and 150 after
it. The link reset 799 core cycles after the mark aborts the three carriers
enabled before it. At the third mark all eight are due, and FRAME 1 and four
ENABLE 0 words lie between the mark and the link reset 101 core cycles after
it, which aborts all eight. The fourth mark starts carriers 0 to 3. ENABLE for
the other four and FRAME 4 arrive 0 to 100 samples after it, so the fifth mark
skips the busy four (status 50 with frame number 4) and starts the other four,
and FRAME 1 and an ENABLE 0 written after that mark change nothing before the
link reset 450 core cycles after it aborts all eight. The generator stops
unless the model gives the misplaced-mark word and these 23 words.

Model runs
----------

The reference model also runs the checks that do not fit the testbench's
time, with ``python3 model/checks.py`` (all checks, or the names given). The
command exits with a nonzero status if any check fails. Each check takes
``--inject NAME``, which corrupts one step of check NAME, and must then fail.

=========  ===============================================================  ====
Check      Contents                                                         Time
=========  ===============================================================  ====
prototype  taps of the default prototype sum to 262,144 and are symmetric,  0 s
           response within 0.1 dB up to 330 kHz, below -40 dB from
           630 kHz and below -70 dB from 700 kHz
hop        Gold sequence of cells 0, 1 and 503 against an independent form  2 s
           (the 31-stage recursions stepped 1,600 times by matrix powers),
           and the hop pattern of every candidate at 2 and 8 repetitions:
           hops of +1 and -1 in opposite order around a hop of 6, f(t)
           steps of 1 to 11, subcarriers inside their block
gap        group starts at 32 and 128 repetitions in both formats: no gap   0 s
           at 32, one gap of 9,600 after group 255 at 128
wrap       frame number 1006 at the first mark and a 240 ms period:         0 s
           occasions at frame numbers 1008 and 0
tones      a tone on each of the 48 subcarriers through the channelizer,    3 s
           shifter and tone values: every other bin at least 30 dB lower
           (worst 51 dB)
levels     amplitude 6,000 at 128 repetitions and 150 at one repetition,    25 s
           delay 20.5 bins: both detected in bin 20
timing     delays of 0 and 50 us in both formats and 260 us in format 1 at  3 s
           the reset timing offset: within one bin of the delay, and zero
           delay in bin 0
link       the fast edge from the channelizer's budget (112 core cycles a   0 s
           frame of 64 link cycles), one misplaced mark after 8,192 link
           cycles at 1.5 core periods, a word three cycles ahead of a link
           reset applied and one two cycles ahead refused as undecided
overrun    release 1.3: a packet lost just beyond the fast edge while       2 s
           the core counts at most six words; a full FIFO ended by a link
           reset alone, and one ended by a core reset alone, each aligned
           again and full again, give the word 53 twice; a 3 ns link reset
           that ends a full FIFO 99 link cycles before a mark refused as
           undecided
=========  ===============================================================  ====

In the model of release 1.3 the link check expects the word 53 ahead of the
misplaced mark. The overrun check's injected fault keeps the flag over a link
reset, and the check then fails with ``full FIFO, link reset, full FIFO:
words ['0x1a800000']``.

With the reset timing offset of -2, a preamble at zero delay peaks 0.47 bins
below bin 0 and is reported in bin 0.

Testbench
---------

The testbench (tb/nprach_bank_tb.sv) drives the link from the test signal of
a case, with its own hop pattern, Gold sequence, twiddle table and noise
generator, sends the case's packets and events, and compares every report
word with the case's expected words in order. In a back-pressure case it
checks the received detections as an ordered subsequence and each
end-of-period word as received plus dropped equal to found. Independently of
the expected words it checks that every detection of a strong preamble lies
within two bins of the preamble's delay and carries the preamble's code, that
each busy carrier's period ends with exactly one word of code 48 or 49, that
rpt_valid and rpt_data hold until taken, that rpt_valid is 0 in a core
reset, and that no report output is unknown after reset. The stimulus of
every case was compared sample by sample with the model's test signal.

A reset event of kind 1 or 2 at link cycle c for d cycles is released 1 ns
after the clk_link edge of cycle c + d, so the first link cycle after it is
c + d + 1, and after a 3 ns pulse it is c + 1. The testbench checks every
packet word at the clk_link edge that samples it. A packet word sampled while
rst_core_n or rst_link_n is low fails the run. Packet words sampled at the
first clk_link edge after either reset port rises are printed with their time
after the release and counted, and the count must equal header word 11, which
the generator takes from the case's packets and events. On the earlier
reset_link file, which placed that packet at c + d, the run failed with
``packet word 07000000 sampled in reset at link cycle 557257``. With the packet
of the current file moved one cycle later, it failed with ``0 packet words in
the first link cycle after a reset, the case gives 1``.

The reset_busy case holds rpt_ready low from 2,000 link cycles before the end
of the last symbol group into a core reset that starts 4,000 link cycles after
the 4 ms search bound, and ends the hold halfway through the reset. The report
FIFO is then full and the eight end-of-period words wait in their slots. The
model drops such words only when a ready hold runs from before the first of
them to the reset and the search bound has passed, and stops with an error for
any other core reset while words may wait. Up to the reset the only expected
word is the misplaced-mark word at 3 ms, and the words are checked in strict
order, so a held word that leaves after the reset fails the run. A copy of
the report formatter whose carrier slots' valid flags are left out of the
core reset still passes the case: while the reset is held the slots empty
into the report FIFO, which the reset holds empty, so no held word is left
afterwards. No run catches that fault.

Before the 3 ns core reset pulse of reset_core, the link carries a
TIMING_OFFSET write of 8'h10 in every free link cycle from 16 cycles before
the pulse up to its own cycle. A word pushed before the pulse and decoded
after it would move the detection at the next mark from bin 20 to bin 2. In a copy of the link FIFO whose read
pointer and run and write-pointer synchronizers are reset by the core reset
alone, the read pointer restarts at 0 while the write pointer keeps its value,
and the run failed with ``word 0 is 05014ae5, expected 050a4ae5`` and
``detection 05014ae5: bin 2, preamble 1 delay is 20.00 bins``. The earlier
reset_core file gave its expected words on that copy. With both pointer resets
taken from rst_core_n alone, the case passes, because both pointers restart at
0 together.

The link clock's period comes from the case (event kind 7). Each new check of
the link rate range and of words before a reset was seen to fail once, on a
copy of the RTL or a model changed by hand (scratch builds, not in the
project):

=====================================  ==========================================  =====================================================
Check                                  Change                                      Failure
=====================================  ==========================================  =====================================================
words match the model at a link        delays with its whole first part at         ``word 0 is 1a000000, expected 02004e34`` and more
period of the case                     14.50 ns, beyond the fast edge, against
                                       the words of the fast edge
misplaced mark after lost samples      channelizer's sample-ready stuck at 1       ``6 words received, 7 expected; next expected
                                       (drawn mutant 6)                            1a000000``
alignment again after the link reset   the link reset does not clear the           ``word 1a000000 at link cycle 1847300, none expected``
                                       alignment
word three cycles ahead of a link      model that applies the word of the          ``word 1 is 04854aac, expected 0487c680``
reset applied, own cycle lost          reset's own cycle
no word of a burst applied after       model that keeps the settings when both     ``word 0 is 050a4ae5, expected 05014ae5``
both resets at once                    resets assert at once
=====================================  ==========================================  =====================================================

The sample-ready mutant passes delays at the fast edge, so at 1.75 core
periods the channelizer never holds a sample there. The mutant that inverts
the settings unit's FIFO pop term (drawn mutant 102) passes the whole of
delays: beyond the fast edge it drops the held sample instead of letting the
FIFO fill, so samples are lost in both designs and the next mark is misplaced
in both. Only which words are lost differs. The case sends no packet in that
stretch, and the model cannot say which packets a full FIFO loses, so no
check at the ports tells the two apart.

The twelve runs take 276 to 466 s of simulation together in the sign-off's
Verilator build, depending on the load of the machine, against the
sign-off's guide of 40 s, with reset_busy up to its core reset. The frame
marks after that reset add 42.3 ms of link time and about 90 s of simulation
in the build of ``make bench-powerup``. Every case needs at least the 8 ms
start time of an occasion after its first frame mark, the preamble itself and
up to 4 ms of search, 14 to 44 ms of link time, and the generator already ends
each case 2,000 link cycles after its last search. A profile of the smoke run's
simulator shows about two thirds of the time in the evaluation of the 78
clock gates, whose kit latch models are evaluated on every clock edge, and
about a tenth outside the design, the bench included, so no change to the
bench can bring the runs near the guide. The same runs on the gate-level
netlists take 3 to 39 minutes each, 12 on average (run r05). With the 191
gates of release 1.2 the twelve runs took 595 s in all in the run that
renewed the sign-off record (record r14) and 618 s in the release run
(record r15), with the same bench and cases.

The model's own runs above cover what the testbench cannot reach in its
time: 32 and 128 repetitions with the 40 ms gap, the frame-number wrap, every
subcarrier's tone placement, and levels at 128 repetitions.

Power-up
~~~~~~~~

The testbench asserts both resets together at 1 ns, before the first edge of
either clock, as at the chip's power-up, and releases them together 12 link
cycles later. It asserts them again 1 ns after the fourth rising edge of
clk_link after that release, and releases them together 12 link cycles
later. Link cycle 0 follows 16 link cycles after the second release.

The first assertion comes before any clock edge, so no link word can enter
the link FIFO before the pointer reset, and a design whose FIFO pointers are
not reset starts with its write pointer's binary and Gray forms apart (from
all ones in the sign-off's mutant runs). The smoke case then sends its
carrier's eight setting words in back-to-back link cycles, ENABLE fourth.
With the pointer reset removed (drawn mutant 27), the first word pushed
moves the Gray pointer by six places, the core reads five words that were
never written (all ones, which decode as packets to the ignored address
0xFF), and the FIFO looks full to the link side until the read pointer's
move arrives, so ENABLE is lost and smoke failed with ``0 words received, 2
expected; next expected 02804e2e``. With the bench of release 1.2, which
started with both resets released, the link pushed a word of all ones at the
first edge, which put the mutant's pointers in step before any real word.

The release before the second assertion matters in a two-state simulation that
starts every register at a random value. The second flop of the core reset
synchronizer can start at 0, and with both resets asserted from time 0 the
synchronized reset then never falls. Registers with an asynchronous reset
behind a clock gate that stays closed in reset keep their random start.
Carrier 0's active NCO word is one of them, and it turns the carrier's phase
in the four frames after the alignment mark, before the first settings copy.
With the resets released first, each synchronizer shifts in a 1 before the
assertion, so every synchronized reset falls. The flops reset on the level in
silicon, and a four-state simulation sees the start from unknown to 0 as a
falling edge, so the design is not at fault.

``make bench-powerup`` builds the testbench in Verilator, the simulator of the
sign-off's bench check, and runs the smoke case in two states from the random
start of six fixed seeds (``+verilator+rand+reset+2``), four runs at a time.
It fails unless every run ends in BENCH PASS, takes about one and a half
minutes, and is a step of ``make ci``. BENCH_TB names another testbench file.
Its fault case is the testbench of the release (record r07), which asserted
both resets from time 0:

====  ==================================================  ==============
Seed  Testbench of the release                            This testbench
====  ==================================================  ==============
1     pass                                                pass
2     pass                                                pass
7     pass                                                pass
12    fail, ``word 0 is 02804e2f, expected 02804e2e``     pass
15    fail, the same word                                 pass
21    fail, the same word                                 pass
====  ==================================================  ==============

Word 0 is carrier 0's detection in bin 0, and its power field is one step
high (559 x 2^19 against 558 x 2^19). Of the 18 seeds tried on smoke with the
release's testbench (1 to 17 and 21), only these three fail. Seed 7 fails
three longer cases there: delays (two words with the power one step off),
levels (one word, two steps) and cells (16 words, one or two steps, three of
them also one bin off). Seed 12 fails delays as well. Single runs of these
four with this testbench pass.

Because link cycle 0 now comes four link periods later, which is 7.5 core
periods, the phase of clk_core at a given link cycle has moved by half a
period. The workload case's latency figure changed from 397,563 to 397,562
core cycles for that reason. The assertion before the first clock edge of
release 1.2.1 moves link cycle 0 by another 16 link periods, and the figure
reads 397,563 again. The six seeds of ``make bench-powerup`` pass with that
testbench as well. All twelve cases pass the sign-off's bench check
with this testbench. The two copies of the RTL built by hand in section
Testbench (link FIFO pointers on the core reset alone, report slots' valid
flags out of the core reset) still fail reset_core and reset_busy with the
messages given there.

Link overrun
------------

Release 1.3 sends status word 53 for the first word that the link FIFO
refuses after a reset (interface specification, Link overrun). Its bench,
model and cases are release 1.2.1's with eco/bench.patch applied. The bench
keeps its twelve runs. It accepts code 53 as a global status word of carrier
0, fails on codes 54 to 63, and fails a case whose header words 12 and 13
differ from its own clock edges. The generator writes the cases from the
patched model (``python3 model/gen_cases.py`` in the patched copy, about one
minute for all twelve). Ten case files come out unchanged. Every case gives
release 1.2.1's words in the same order up to the end of its 1.2.1 part,
except delays, whose stretch beyond the fast edge now gives a word 53 ahead
of the misplaced mark that follows it.

Link FIFO edge by edge
~~~~~~~~~~~~~~~~~~~~~~

Around a stretch beyond the fast edge the model follows the link FIFO, the
settings unit's pop and the channelizer's sample handshake at every clock
edge, with the RTL's registers: the link side's write pointer and its
two-flop copy of the read pointer, the core side's two-flop copy of the write
pointer, the head register, and the channelizer's sample count, staging
register, frame read and waiting frame. clk_core rises at 4.34 ns and every
8.68 ns after, and link cycle c rises at 727.399 ns plus the case's link
periods up to c (Power-up). Edges at the same time both take the values from
before them, and the model refuses a case in which a FIFO pointer moves at
such an edge.

The model starts at the last sample of a channelizer frame two frames or more
before the stretch, with the FIFO empty and the channelizer idle. That is the
RTL's state there when the link ran at 1.85 core periods or more for those two
frames, because a frame read then ends at least 5 core cycles before the next
frame closes. The bank must be aligned without a lost sample, and no packet
may arrive in the 8 link cycles before that sample. Otherwise the stretch is
handled as in Timing that the model does not fix, and its word 53 may come
anywhere from the stretch's start to the cycle at which its backlog reaches
128 samples. The model runs until two frames in a row close with the
channelizer free and the FIFO empty, or up to a reset. It gives every refused
word with its link cycle and kind, and the most words that the core counted in
the FIFO. The first refused word after power-up or a reset gives the word 53.
A refused sample makes every later mark of that alignment misplaced. Packets
in that time must go to an ignored address (0x84 to 0xFF), so that a lost one
changes nothing, and no frame mark may fall in it. No other status word may
fall within 2,000 link cycles (grown as for the search bound) of the word 53,
because the global slot would then decide their order.

In scratch copies of the patched RTL that printed every refused word,
delays refused 271 words in the stretches that the model follows and
backpressure 270, in the same link cycles and of the same kinds as the
model's. rpt_valid rose with the word 4.2 to 4.7 core periods after the
refusing clk_link edge, at the fifth clk_core edge, as the interface
specification states.

Resets that end a full link FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset may end a full link FIFO, in the stretch's drain or while the FIFO
is full, only where the model can say the outcome:

- The link is back in the range when the reset asserts, and the stretch's
  first refused word lies at least 32 link cycles before it. A word refused
  less than one core period before rst_link_n asserts may or may not give
  the word 53, and a stretch that the model does not follow edge by edge
  places its first refused word only within a window.
- The first frame mark after a reset that ends a full FIFO comes at least
  128 link cycles after the reset asserts, or the reset comes after the drain
  time. A link reset does not reset the channelizer, which can hold a frame
  being read and one waiting from before the reset. A mark that arrives
  while that frame waits stays in the FIFO's head register and the FIFO fills
  behind it, which the model does not follow. The waiting frame is being
  read at most one frame (120 core cycles, 69 link cycles at the fast edge)
  after the reset asserts, and a mark after that is taken at once. After the
  drain time no frame waits. A core reset clears the channelizer, and the
  rule holds for both resets alike.
- Before a core reset the word 53 must have left, as every report word
  before a core reset.

With these rules, after either reset the FIFO stays empty and the next word
53 comes only with a later stretch beyond the fast edge.

Phases
~~~~~~

The phases of release 1.3 follow the 1.2.1 part of two cases, each after
every search is over with the search bound of its fastest link:

- backpressure: 8,192 link cycles at 13.02 ns fill the link FIFO (word 53),
  and a core reset alone of 300 link cycles ends it while the FIFO is full,
  with the link back at the nominal period and a TIMING_OFFSET write in the
  first link cycle after the reset, which must be ignored.
- delays: its link reset has ended the first stretch. Then 15.10 ns, just
  beyond the fast edge, with a packet to address 0xFF in every free link
  cycle of the 1,024 before the first refused word, and the nominal period
  again two link cycles after it: that one packet word is lost while the core
  counts at most five words in the FIFO, and the word 53 comes again. The bank
  keeps its alignment, and a misplaced mark follows (status 52). Then 8,192
  link cycles at 13.02 ns fill the FIFO without a further word, and a link
  reset alone of 200 link cycles ends it while the FIFO is full, with a
  TIMING_OFFSET write in the first link cycle after it.

The generator finds the cycle of the lost packet with the model, and stops
unless the refused words are that packet alone and the core counted fewer
than eight words. The misplaced mark keeps the word 53 of that phase apart
from the later stretch: the testbench compares words in order, so a design
that sent its word only in the later stretch would otherwise give the same
list.

===================  =================================================================
Phase                Words at rpt_data, link cycle taken
===================  =================================================================
backpressure         53 at 1,151,780 (first refused word, a sample, at 1,151,776);
                     none after the core reset at 1,159,341
delays, first        53 at 1,213,540 (first refused word at 1,213,536), then 52 at
stretch (1.2.1)      1,232,900 for the mark
delays, lost packet  53 at 1,862,345 (the packet of link cycle 1,862,341), then 52 at
                     1,865,304 for the misplaced mark
delays, full FIFO    none; link reset at 1,877,493
===================  =================================================================

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each new check was seen to fail once, on a scratch copy of the patched RTL
changed by hand or with another clock:

================================  ======================================  =====================================================
Check                             Change                                  Failure
================================  ======================================  =====================================================
word 53 at the first refused      flag never set                          delays ``word 6 is 1a000000, expected 1a800000``,
                                                                          backpressure ``status word 1a800000 was not
                                                                          received``
one word until a reset            flag not held, so every run of refused  delays ``word 7 is 1a800000, expected 1a000000``
                                  words gives a word                      (542 failures), backpressure ``status word 1a800000
                                                                          at link cycle 1151848, none expected``
code 53                           code 52 in its place                    delays ``word 6 is 1a000000, expected 1a800000``,
                                                                          backpressure ``status word 1a000000, expected
                                                                          1a800000``
word again after a link reset     flag cleared by a core reset only       delays ``word 8 is 1a000000, expected 1a800000``
                                  (ready in place of accept)
packet lost just beyond the edge  flag set from the core's count of       delays ``word 8 is 1a000000, expected 1a800000``
                                  eight words
no word after a core reset        held flag cleared only by both resets   backpressure ``status word 1a800000 at link cycle
                                  together, with no accept term           1159643, none expected``, delays ``word 8 is
                                                                          1a000000, expected 1a800000``
clock edges of the case           +period_ns=8.70                         delays ``clock edges differ from the case's: link
                                                                          cycle 0 at 727399 ps, clk_core period 8700 ps``
================================  ======================================  =====================================================

Release 1.2.1's RTL with this bench and these cases passes ten cases, and
fails delays with ``word 6 is 1a000000, expected 1a800000`` and ``8 words
received, 10 expected`` and backpressure with ``status word 1a800000 was not
received``, where the words 53 are expected. Drawn mutant 102, built by hand
on the patched RTL, drops the held sample instead of letting the FIFO fill,
so no word is refused, and it fails delays and backpressure in the same way.
In release 1.2.1's cases it survived (Mutants).

Run time
~~~~~~~~

delays grows by 0.4 ms of link time to 29.2 ms and backpressure by 3.9 ms to
19.8 ms, because its phase waits for the search bound at 13.02 ns. The other
ten cases are unchanged. In one run of both benches side by side, eight runs
at a time in the sign-off's Verilator build:

============  =============  =============
Case          1.2.1 (s)      1.3 (s)
============  =============  =============
smoke         30.6           27.9
workload      38.1           35.1
reset_link    43.1           44.8
reset_core    45.2           44.4
backpressure  34.7           37.6
reset_busy    35.3           34.1
coef_rate     33.0           28.5
config_mid    48.5           51.8
ghost         91.1           90.3
cells         40.8           37.6
delays        55.1           58.7
levels        40.6           45.0
total         536            536
============  =============  =============

Runs of unchanged cases differ by up to 14% with the load of the machine.

Mutants
-------

The sign-off draws 30 mutants over all modules and 20 more in control logic,
and its bars are 26 of 30 (85%) and 14 of 20 (70%). In the whole sign-off run
r05 the bench caught 26 of 30 and 15 of 20, with one drawn mutant set aside
by the sign-off. runs/r05_mutants.rst lists the survivors from that run's
mutants.csv. The release run r10, with the bench's new power-up start, drew
the same mutants and left the same rows uncaught. Each survivor was built by hand in a copy of the RTL, run on the
cases named below and traced:

- sum_valid and det_pending of the timing engine and mix_active of the
  carrier shifter, never reset. The reset synchronizer holds every core reset
  over at least one clock edge, at which these registers load 0 or, for
  mix_active, start one pass that writes only state words that the alignment
  frame rewrites. Report words were identical in value and link cycle on
  reset_core and reset_link, so no test can reach them.
- A stuck bit in the channelizer's sample-ready logic and an inverted term of
  the settings unit's FIFO pop. Both change only what happens while the
  channelizer makes the link FIFO wait, which needs a third frame to close
  while one streams and one waits. On all twelve cases the longest frame
  stream took 110 cycles of the 120 between frame closes and no cycle had a
  waiting frame, so only an input faster than about 16.7 Msps, against the
  specified 15.36 Msps, could reach them. The interface gives no outcome for
  such an input.
- take_sample inverted in the channelizer's staged index. It differs only
  for the alignment sample when the sample count is not 0 at a realignment
  after a link reset alone, and then writes that sample to a history slot
  that is read only in the 12 frames after the mark, long before any
  occasion. Two copies of reset_link with the reset moved off a multiple of
  512 samples reached the changed condition and gave identical words.
- fetch_more stuck at 1 and bit 3 of fetch_batch stuck at 0 in the timing
  engine. Both prefetch one extra batch of record words at a carrier's last
  batch. The reads have no side effect, and on the workload case (eight
  carriers of 48 candidates) the latency stayed at 397,563 core cycles with
  identical words, so a check of the 460,800-cycle bound can't catch them.
- rst_link_n stuck at 1 in the pointer reset, so the link FIFO pointers and
  their synchronizers are never reset. After both resets the core side still
  copies the write pointer while it is not accepting, so a two-state
  simulation recovers from any power-up value, and the sign-off's runs from
  all ones read stale words of all ones, which are ignored packets. In a
  four-state simulation the pointers stay unknown and no word passes. The
  project's four-state reset check now sends a misplaced frame mark after
  power-up and requires its status word, and refuses a netlist with these
  pointers unreset (``make own-checks-faults``, fault unreset_pointers). The
  sign-off's mutant check doesn't run that check, so the mutant still counts
  as a survivor there.

A mutant built by hand, whose link FIFO read pointer and synchronizers follow
the core reset alone, is caught by reset_core (section Testbench).

Release 1.2's RTL gives the sign-off new lines to draw from, so its release
run r15 drew another set: 25 of 30 drawn mutants were caught (83.3%, one
short of the bar) and 16 of 20 in control logic. Six survivors are the
mutations above on unchanged logic. Three are new and sit in the clock
gating that 1.2 added: the test enable of one gate held at 0, which only a
scan shift would show, and the read register of a hop bank and the bank
mux's request fields loaded in every cycle, which change only power.
runs/r15_mutants.rst gives each survivor its cause; the causes of the new
three were found by reading the RTL and the SRAM model, not by runs. The
mutant check could not try the survivors for equivalence, because its prover
cannot model a memory cell of the RTL. The bench and its cases were held
for 1.2, so the item stood in tb/pending in that release.

The cell is the link FIFO's storage, whose eight words 1.2 writes under a
clock gate each. Yosys maps a memory with one write clock only, so the
prover got an unmapped memory with eight (record r17). Its rules set aside a
mutant that shows only when a clock gate's test pin rises while scan_en is
held at 0, which survivor 12 is, and 1.0's and 1.1's runs set aside a mutant
on the same pin. ``make gate-test-pins`` stands in for that analysis on
survivor 12 alone: the flattened RTL must have every clock gate's test pin
on the scan_en port, and ``make gate-test-pins-faults`` ties one test enable
low in a copy, which the check must refuse. Both run in CI. Survivor 20 has
no such check.

Release 1.2.1 keeps 1.2's RTL and the sign-off's seed, so its release run r20
drew the same mutants, and the bench caught 27 of 30 and 16 of 20: mutant 6
fails delays beyond the fast edge and mutant 27 fails smoke after the new
power-up (section Testbench and Power-up). Record r20's mutant file gives the verdict
of every survivor of run r15, each built by hand and run: 1 and 103 are out of
reach of any legal input, because every core reset holds over a core edge at
which their input is 0; 20, 95 and 107 change no port in any run; 12 shows
only when scan_en rises, which the functional rules exclude; 27 was reachable
and is caught since the power-up asserts the resets before the first clock
edge. Mutant 102 still survives, because beyond the fast edge it loses other
words than the design does, and no check at the ports tells which words a
full FIFO loses.

Release 1.3
~~~~~~~~~~~

The ECO's configuration draws its mutants from the patched RTL with the
patched bench. The draw comes from each expression's own text, so the draws
of unchanged lines are expected to repeat those of run r20, and new ones can
fall on the changed lines of the link FIFO and the report formatter. Its bars
are the same. The plan for the new logic:

- The refused term, the flag, its synchronizer, the held flag and its accept
  term, the sent flag and the code selection are caught by delays or
  backpressure, as the changes by hand in Link overrun show.
- A lost reset on the held flag is unreachable as for mutants 1 and 103: the
  flag loads 0 at every core edge in a core reset, because accept is 0 there,
  and global_overrun loads at the first use of the slot.
- The terms that matter only when the word 53 meets a misplaced mark or a
  refused swap in one cycle, or waits in the global slot behind a full report
  FIFO (the mark and swap terms of the take condition, the waiting term, the
  leave term of the sent flag), change nothing in the cases, whose model keeps
  other status words 2,000 link cycles away from the word 53. Such a survivor
  is judged by a run by hand on the slot logic, and the interface
  specification gives the outcome it would break.
- Drawn mutant 102, if drawn again, is expected to be caught (Link overrun).

Each survivor of the ECO's run is judged again as in record r20, 102 among
them, and the judgement goes into the ECO's record.

The release run r21 drew the same 50 mutants on the patched RTL, four of
them (0, 9, 29 and 94) on lines that the patch moves down by one. The bench caught 27 of 30
and 17 of 20. Drawn mutant 102 is caught by backpressure, whose word 53
never comes, as expected above. The six survivors (1, 12, 20, 95, 103 and
107) are r20's other six, in files that the ECO leaves equal; record r21's
mutant file gives the judgement of each, which rests on r20's runs by hand
and on reading.

Release 1.4
~~~~~~~~~~~

1.4's RTL differs from 1.3's in the configuration registers, the occasion
schedule, the link FIFO, the report formatter and the reset synchronizers,
so its draw differs from r21's under most numbers, with the same seed and
bars. The release run r24 caught 27 of 30 and 17 of 20, the new
synchronizer stages and the gated report valid among the caught. The six
survivors (1, 12, 21, 95, 103 and 107) are the six changes that survived
run r21, in files unchanged since 1.2.1; record r24's mutant file gives the
judgement of each, which rests on r20's runs by hand and on reading.
