NPRACH detector bank interface
==============================

This document specifies what is seen at the ports of ``nprach_bank``: the
link words, the settings that packets write, the report words, and the
outcome wherever two requests meet on one address or resource. The function
behind the settings is specified in the NPRACH detector bank plan.

Ports
-----

=============  =====  =====  ==============  =====  ======================================
Port           Dir    Width  Clock           Edge   Function
=============  =====  =====  ==============  =====  ======================================
clk_core       in     1                      south  core clock, 115.2 MHz
clk_link       in     1                      south  link clock, 61.44 MHz
rst_core_n     in     1      asynchronous    south  core reset, active low
rst_link_n     in     1      asynchronous    south  link reset, active low
scan_en        in     1      see scan        south  scan shift enable
scan_mode      in     1      static a mode   south  test mode, bypasses reset synchronizers
scan_in        in     8      see scan        south  scan chain inputs
scan_out       out    8      see scan        south  scan chain outputs
link_data      in     32     clk_link        west   sample or packet word
link_tag       in     2      clk_link        west   word type
rpt_data       out    32     clk_core        east   report word
rpt_valid      out    1      clk_core        east   report word valid
rpt_ready      in     1      clk_core        east   report word taken
=============  =====  =====  ==============  =====  ======================================

Chain 7 is clocked by clk_link and chains 0 to 6 by clk_core. In functional
mode scan_en and scan_mode are 0. In a scan test scan_mode is 1, both resets
are 1, and scan_en is 1 while the chains shift and 0 in a capture cycle.

Link
----

The link is sampled on every rising edge of clk_link.

========  =========================================================
link_tag  Meaning
========  =========================================================
0         idle, link_data ignored
1         sample, link_data = {I[15:0], Q[15:0]}
2         sample that starts a 10 ms radio frame (frame mark)
3         packet word
========  =========================================================

The front end sends one sample in every four link cycles (15.36 Msps), and
packet words in any of the other cycles. Samples are not counted while the
bank is not aligned, and frame marks must follow each other by exactly
153,600 samples (plan, Frame alignment and frame number).

A word at the port is accepted only while the handshake of the plan (Link FIFO
and reset handshake) runs. Words are ignored while either reset is asserted,
from the edge at which its domain takes it (Words before a reset), and for up
to 12 link cycles after the later of the two resets ends, while
the start handshake completes. A word that arrives when the link FIFO is full
is refused and lost, and release 1.3 reports the loss with status word 53
(Link overrun). A link that stays within the link rate range below from
power-up never fills the FIFO, because the core reads a word in every core
cycle and the channelizer keeps up with the samples.

Link rate
~~~~~~~~~

The link clock is asynchronous to the core clock, and the bank is specified
for a link period T_link from 1.75 to 2.0 core clock periods T_core (nominal
1.875). At the nominal core clock this is a link clock from 57.6 to 65.83 MHz.
No sample is lost anywhere in this range, and the report words are those of
the nominal clocks.

The fast edge comes from the channelizer's frame budget (plan, Rates and cycle
budgets). The slow edge is not a limit of the design: a slower link loses no
sample either, because every budget counts core cycles per link word or per
occasion, but it lies outside the specified range because no test runs there.
The sign-off times clk_link at its nominal 16.276 ns. Its worst setup slack
there is 6.10 ns at the slow corner (the hand-off timing report of the func
mode), well above the 1.09 ns by which the fast edge shortens the period, and
the crossings are bounded in time, not in cycles.

Beyond the fast edge the channelizer falls behind the link by 1/4 - r/7
samples a link cycle, with r = T_link / T_core. It holds the sample that would
close a third frame, and the link FIFO fills behind it. Once the FIFO is
full, every word that arrives while it is full is lost, samples and packets
alike, while the held words keep their order. The first lost word gives
status word 53 (Link overrun), and the bank keeps its alignment:

- The sample count runs behind the link by the lost samples, so every later
  frame mark is misplaced. It is reported with status word 52 and otherwise
  ignored.
- Frame ticks, settings copies and occasions come late by the lost samples,
  and an occasion that uses a channelizer frame with a lost sample reports
  undefined detections.
- A packet word lost at the full FIFO is not applied.

The bank recovers only at a link reset or a core reset. The first frame mark
after it aligns the bank again, and with the link back in the range no sample
is lost from then on, unless that mark follows a link reset by less than a
channelizer frame (Link overrun). The held samples drain at r/7 - 1/4 samples
a link cycle once the link is back in the range (at the nominal clocks within
about 3,600 link cycles), and words that arrive before then can still be lost.

Link overrun
~~~~~~~~~~~~

Release 1.3 reports a lost link word with status word 53 (link overrun).
Release 1.2.1 loses words in the same way but sends no word for them.

The link side of the FIFO decides on a word at the clk_link edge after the one
that samples it at the port. It compares its write pointer with a copy of the
read pointer taken through two clk_link flip-flops, so it sees the core's
reads two to three link cycles late, and it refuses the word when the FIFO is
full in that view. The first word refused after power-up or after a reset
gives one word 53. Every further refused word is lost without a word until a
link reset or a core reset has ended, and the first word refused after that
gives the word again (Reset of one domain).

Because the link side sees the core's reads later than the core sees the
link's writes, a word can be refused while the core never counts eight words
in the FIFO. Just beyond the fast edge the first lost word is usually of this
kind, often a packet word between two samples, and it gives the word 53 like
any other.

The refused word sets a flag in clk_link for one link cycle, which at least
one clk_core edge samples at every link period above about 1.1 core periods.
The core takes the flag through two synchronizer flip-flops and holds it while
it accepts words, and the held flag puts the word 53 into the global slot,
from which it enters the report FIFO. With the global slot and the report FIFO empty,
rpt_valid rises with the word at the fifth rising clk_core edge after the
clk_link edge that refuses the word. That is 4 to 5 core periods after this
edge, and 5.9 to 6.9 core periods after the edge that samples the word at the
port (51 to 60 ns at the nominal clocks). A clk_core edge close to the
refusing clk_link edge can add one core period in the first synchronizer
flip-flop. Words already in the report FIFO leave first.

Within the link rate range the FIFO fills only after an excursion beyond the
fast edge, and the word 53 is sent then too:

- While the samples held from beyond the fast edge drain (Link rate).
- After a link reset that ends an excursion, when the first frame mark
  arrives while a channelizer frame from before the reset still waits. A link
  reset empties the FIFO but does not reset the channelizer, which can hold a
  frame that is being read, a frame that waits and the sample that would
  close a third. The mark, which aligns the bank again, then waits in the
  FIFO's head register until the frame being read is done, and the eight
  samples behind it fill the FIFO in 32 link cycles (60 core cycles at the
  nominal clocks). A mark that arrives one channelizer frame (120 core cycles)
  or more after the link reset asserts finds no frame waiting.

A link that stays within the range from power-up never fills the FIFO and
never gives the word.

Words before a reset
~~~~~~~~~~~~~~~~~~~~

A word sampled at a rising edge of clk_link enters the link FIFO at the next
rising edge, and the core decodes it within three core cycles after that. The
link side stops at the second rising clk_link edge after rst_link_n asserts,
or at the third when it asserts less than about 0.7 ns before an edge. A word
sampled before the edge at which it stops still enters the FIFO, also after
rst_link_n has asserted, and a word sampled at that edge or later is lost. A
word that entered the FIFO more than three core periods before the link side
stops has been decoded. In between, the word is applied or lost as a whole,
because the write pointer and the run flag reach the core through separate
synchronizers.

=============================  =============================================================
Reset                          Outcome for a word decoded before it
=============================  =============================================================
rst_link_n alone               applied, and kept after the reset like every setting
rst_core_n alone               cleared with the settings
both at once                   cleared with the settings, as for rst_core_n alone
=============================  =============================================================

With the nominal clocks and rst_link_n asserted just after the clk_link edge
of link cycle R, the link side stops at the edge of link cycle R + 2. A packet
word of link cycle R - 1 or earlier is decoded, one of cycle R or R + 1 can be
either, and one of cycle R + 2 or later is lost. The core takes rst_core_n in
the same way, at the second or third rising clk_core edge, and words that it
decodes until then are cleared with the settings. The coefficient write buffer
is cleared by a core reset, so a COEF_WRITE decoded in the last 128 link
cycles before the core takes rst_core_n may or may not reach the loading bank.
A full load after a core reset defines every tap again.

Packets
-------

Every packet is one word, so there is no packet framing to lose across a
reset or a dropped word. A packet word is {address[7:0], value[23:0]}.

Global settings
~~~~~~~~~~~~~~~

=======  ==============  ===========  =====================================================
Address  Name            Bits         Function
=======  ==============  ===========  =====================================================
0x80     FRAME           [9:0]        number of the next frame mark; makes the frame
                                      number valid from that mark
0x81     COEF_SWAP       none         make the loading coefficient bank live between two
                                      frames, if no coefficient word of the load was lost
0x82     COEF_WRITE      [23:16]      tap number (0 to 191) of the prototype
                         [15:0]       value of h[tap], Q3.13, written into the loading
                                      bank
0x83     TIMING_OFFSET   [7:0]        offset K of the timing engine, reset value 8'hFE,
                                      read when the engine starts a carrier's search
=======  ==============  ===========  =====================================================

Other addresses from 0x84 to 0xFF are ignored. Bits outside the fields are
ignored.

Carrier settings
~~~~~~~~~~~~~~~~

Carrier c (0 to 7) has its registers at address {1'b0, c[2:0], register[3:0]}.
Every carrier register has a shadow copy, which the packet writes. The
shadow copies of carrier c are copied into the active settings at every frame
mark at which the carrier is not busy, before that mark's occasion check, so
a change never alters an occasion in progress. A frame mark acts at its place
in link order, so its FRAME value, settings copy and occasion check take
exactly the packets before it, and a carrier whose occasion it starts is busy
from it on. All settings reset to 0.

========  ============  ===========  ==================================================
Register  Name          Bits         Function
========  ============  ===========  ==================================================
0         CHANNEL       [4:0]        channelizer output (0 to 31)
1         NCO           [15:0]       frequency word w, shift = w x 960 kHz / 65536
2         SUBCARRIERS   [5:0]        offset, first subcarrier of the set (0 to 47)
                        [9:8]        count code: N_sc = 12 (0), 24, 36, 48 (3)
3         PREAMBLE      [2:0]        log2 of repetitions R (1 to 128)
                        [4]          format (0 or 1)
4         THRESHOLD     [14:0]       detection threshold, in the format of the power
                                     field
5         OCCASION      [2:0]        period P: 40, 80, 160, 240, 320, 640, 1280,
                                     2560 ms (codes 0 to 7)
                        [6:4]        start time T_s: 8, 16, 32, 64, 128, 256, 512,
                                     1024 ms (codes 0 to 7)
6         CELL          [8:0]        cell identity (0 to 503) for the hop pattern
7         ENABLE        [0]          carrier enabled
========  ============  ===========  ==================================================

Registers 8 to 15 of a carrier are ignored. Bits outside the fields are
ignored. A carrier whose offset plus N_sc exceeds 48 never starts an occasion.

Coefficient loads
~~~~~~~~~~~~~~~~~

COEF_WRITE words enter an 8-word write buffer, which drains one word a cycle
into the loading bank in every core cycle in which the channelizer's MAC
stream issues no coefficient read. A frame issues 96 reads in its 120 cycles,
so 24 cycles of every 120 are free for the buffer, idle and stall cycles
alike. The sustained rate that is always accepted is one
COEF_WRITE word in 16 link cycles, with bursts of up to 8 words. A
COEF_WRITE that finds the buffer full is dropped and counted; the link is
never stalled. A COEF_SWAP after a load with dropped words is refused: the
live bank stays as it is, and a coefficient error word carries the number of
dropped words. Such a swap is refused when it would be passed to the
channelizer, once the buffer has drained. The drop count is taken and cleared
when the COEF_SWAP word arrives. A COEF_WRITE that arrives while a COEF_SWAP
still waits for the buffer to drain is dropped and counted against the next
load, because the buffer holds only words of the load that the swap makes live.

A COEF_SWAP takes effect after the buffer has drained, between two
channelizer frames. A COEF_SWAP that arrives while an earlier one has been
passed to the channelizer but has not yet taken effect waits for it, and is
then taken. A COEF_WRITE right behind a COEF_SWAP therefore has one of two
outcomes. If the buffer still held words when the swap arrived, the swap waits,
and the write is dropped and counted against the next load. If the buffer was
empty and no earlier swap is still to take effect, the swap is passed to the
channelizer at once, and the write is kept in the buffer until the swap has
taken effect. It is then written into the new loading bank as the first word
of the next load.

Report stream
-------------

rpt_data is valid while rpt_valid is 1 and is taken on a rising edge of
clk_core with rpt_ready = 1. rpt_valid stays 1 and rpt_data stays unchanged
until the word is taken. rpt_ready is not sampled while the core is in reset,
and rpt_valid is 0 then.

===========  ====================================================================
Bits         Field
===========  ====================================================================
[31:29]      carrier
[28:23]      code: 0 to 47 a detection (first subcarrier of the candidate),
             48 to 63 a status word
[22:15]      detection: timing advance bin; status: see below
[14:0]       detection: power; status: see below
===========  ====================================================================

=====  ==================  =============================  ==============================
Code   Word                [22:15]                        [14:0]
=====  ==================  =============================  ==============================
48     end of period       detections dropped (to 255)    [14] a status word of this
                                                          carrier was lost, [13:0]
                                                          detections found (to 16,383)
49     period aborted      0                              [14] as for 48, [13:0] 0
       by a link reset
50     occasion skipped,   frame number [7:0]             [14] as for 48, [13:0] 0
       carrier busy
51     coefficient swap    0                              [14] as for 48, [13:0]
                                                          dropped words (to 16,383)
       refused
52     misplaced frame     0                              [14] as for 48, [13:0] 0
       mark
53     link overrun        0                              [14] as for 48, [13:0] 0
=====  ==================  =============================  ==============================

Codes 54 to 63 are not used. Status words 51, 52 and 53 carry carrier 0.
Release 1.2.1 sends no word of code 53.

Every busy carrier ends its period with exactly one word of code 48 or 49,
unless a later status word of the carrier replaces it in its slot (bit 14).

Order of words
~~~~~~~~~~~~~~

Carriers are searched in the order in which their last symbol groups end;
carriers whose groups end on the same decimated sample are searched in
ascending carrier order. Within a carrier, detections come in ascending
candidate order, followed by the carrier's end-of-period word. With one or
two engine lanes the order is the same.

Back-pressure
~~~~~~~~~~~~~

The report FIFO holds 8 words, the one on rpt_data included, and one further
detection can wait in front of it. The engine never waits for the report
stream: a detection that finds that waiting place still occupied is dropped
and counted in the carrier's end-of-period word.

Status words never drop. Each carrier has one status slot and the bank one
global slot outside the FIFO. A status word waits in its slot until the FIFO
has room; if a second status word of the same slot arrives first, it replaces
the waiting one and sets bit 14. A carrier's status word does not enter the
FIFO while a detection of the same carrier waits in front of it, so an
end-of-period word always follows its carrier's detections. Otherwise status
slots go first (the global slot, then carriers in ascending order), and the
waiting detection after them. A link overrun word that another word replaces
takes the global slot back (Where requests meet), so it is never lost there.

Where requests meet
-------------------

=========================================  =======================================================
Requests                                   Outcome
=========================================  =======================================================
Two packet words to one register           applied in link order; the later one wins
Packet to a carrier register while the     the shadow copy changes; the active setting changes at
carrier is busy                            the first frame mark after the carrier is no longer
                                           busy
FRAME written twice before a mark          the later value is used
COEF_WRITE and COEF_SWAP in one burst      the swap waits until the buffer has drained, so the
                                           writes before it are in the swapped bank
COEF_WRITE to a tap twice in one load      the later value is kept
COEF_WRITE while a COEF_SWAP waits         dropped and counted against the next load
COEF_SWAP while another COEF_SWAP waits    refused at once with status 51 and the drop count
                                           taken from the words since the first swap (may be 0)
Two status words for one slot in a cycle   applied in the order skipped, end of period, aborted;
                                           the last one stays and bit 14 is set
Misplaced mark and refused swap in one      the misplaced-mark word stays in the global slot,
cycle                                      bit 14 set
Link overrun and a misplaced mark or a     the other word takes the global slot first, and the
refused swap in one cycle                  link overrun word in the next cycle; when the report
                                           FIFO does not take the other word in that cycle, it
                                           is lost and bit 14 of the 53 is set
Link overrun, misplaced mark and refused   the misplaced-mark word with bit 14 set, then the link
swap in one cycle                          overrun word as above
Link overrun while a 51 or 52 waits in     the link overrun word replaces it, bit 14 set
the global slot
Misplaced mark or refused swap while a     it replaces the 53 with bit 14 set, and the 53 takes
53 waits in the global slot                the slot back in the next cycle, with bit 14 set if
                                           that word has not left
Link overrun due again while a 53 waits    no second word; the waiting one stands for both
(after a reset)
Words refused again before a reset         no further word 53
Detection dropped in the cycle of its      counted in that end-of-period word
carrier's end-of-period word
Occasion due while the carrier is busy     occasion skipped, status word 50
Frame mark while the bank is not aligned   it becomes the alignment mark
Extractor and engine on one bank           the extractor goes first; the engine waits
Detection and status word at the FIFO      as in Back-pressure
Link reset during an occasion              period aborted, status word 49; settings kept
Core reset                                 settings, slots and FIFO cleared; no word is sent
Both resets at once                        as a core reset; the link FIFO is emptied
=========================================  =======================================================

A link overrun meets the other requests in the cycle before the fourth rising
clk_core edge after the clk_link edge that refuses the word (Link overrun).

Reset of one domain
-------------------

===========================  ==================================================================
Event                        Outcome
===========================  ==================================================================
rst_link_n alone             link FIFO emptied, words at the port ignored until the handshake
                             runs again, busy carriers aborted (status 49), alignment and
                             frame number cleared, settings and coefficients kept, but a
                             FRAME value that no mark has taken yet is discarded
rst_core_n alone             settings, frame number, alignment, engine queue, status slots and
                             report FIFO cleared, rpt_valid 0, link FIFO emptied, link words
                             ignored until the core is out of reset and the handshake runs
access in the first cycle    a link word in the first link cycle after either reset ends is
after a reset ends           ignored; rpt_ready in the first core cycle after rst_core_n ends
                             is sampled, with rpt_valid 0
===========================  ==================================================================

Either reset ends a loss at a full link FIFO, also while the FIFO is full when
it asserts. In release 1.3 the link overrun word behaves as follows:

===========================  ==================================================================
Event                        Outcome for the link overrun word
===========================  ==================================================================
rst_link_n alone             the core stops accepting and clears the overrun flag; a word 53
                             in the global slot or the report FIFO still leaves; a word
                             refused less than one core period before the link side stops
                             (Words before a reset) may or may not give the word
rst_core_n alone             the flag is cleared with the global slot and the report FIFO, so
                             a word 53 not yet taken is lost; words that the link side still
                             refuses before it has seen the reset give no word
flush after either reset     link words are ignored, not refused, and give no word 53
access in the first cycle    the link word is ignored and gives no word 53; after rst_core_n,
after a reset ends           rpt_valid is 0 in the first core cycle, with no word 53 waiting
later words                  the first word refused once the handshake runs again gives the
                             word 53 again; within the link rate range that happens only as
                             Link overrun says
===========================  ==================================================================
