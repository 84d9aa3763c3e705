Link rate range and words before a reset, run r19
==================================================

Every run of release 1.2's bench had the link at 16.276 ns against the core's
8.68 ns, and no run reached the channelizer's stall. The interface
specification now gives the link rate range and the outcome beyond it
(Link rate), and the outcome of a word accepted just before a reset (Words
before a reset). The plan derives the fast edge from the frame budget: a
frame of 16 samples takes at most 112 core cycles and arrives in 64 link
cycles, so the link period must be at least 1.75 core periods.

The bench takes the link period from the case (event kind 7) and times every
other event from the edges that these periods give. Four cases changed, and
the other eight regenerate to the same files:

==========  ==================================================================  ===========
Case        Added                                                               Link time
==========  ==================================================================  ===========
delays      whole case at the fast edge (15.19 ns); after the searches 8,192    15.5 to
            link cycles at 13.02 ns (1.5 core periods), the next mark misplaced 28.8 ms
            (status 52), a link reset, and the following mark aligning the
            bank without a word
levels      whole case at the slow edge (17.36 ns)                              20.1 to
                                                                                21.4 ms
reset_link  TIMING_OFFSET 8'h10 four cycles and the default three cycles        24.5 ms
            ahead of the link reset (applied), 8'h20 in its own cycle (lost)
reset_core  both resets at once behind a burst of TIMING_OFFSET 8'h10 up to     24.5 ms
            their own cycle, 8'h30 in the first cycle after, a full reload
smoke       the carrier's eight setting words first, in back-to-back link       14.5 ms
            cycles with ENABLE fourth
==========  ==================================================================  ===========

The power-up of every run now asserts both resets at 1 ns, before the first
clock edge, holds them for 12 link cycles and releases them, and then runs
the power-up of release 1.2 (released for four link edges, asserted for 12).

Every run of the twelve passed on the RTL at commit 18e09dd in a Verilator
build with the sign-off's options, seven at a time, beside a sign-off run
(702 s of wall time in all, delays 63 s and levels 50 s; record r20 gives the
sign-off's own figure). On the idle machine after the release run, the same
build ran release 1.2's delays and levels files and the new ones side by
side: delays took 33 s before and 51 s now, levels 40 s and 41 s, so the new
checks add about 19 s to the twelve runs' 600 s or so. The other changed
cases add a few hundred link cycles each. The workload's latency
figure reads 397,563 core cycles (397,562 in release 1.2), because link cycle
0 comes 16 link periods later. Smoke passed from the two-state random starts
of seeds 1, 2, 7, 12, 15 and 21, the seeds of ``make bench-powerup``. The model's new check
``link`` passes and fails with ``--inject link``::

    PASS link    0.0 s
    FAIL link    0.0 s
        beyond the fast edge: words [], one misplaced mark expected

Failing once
------------

Each new check was run once on a copy of the RTL or a model changed by hand,
in scratch builds outside the project:

=====================================  ==========================================  ==============================================
Check                                  Change                                      Result
=====================================  ==========================================  ==============================================
words match the model at the case's    delays with its first part at 14.50 ns,     ``BENCH FAIL word 0 is 1a000000, expected
link period                            beyond the fast edge, against the words     02004e34`` and three more
                                       of the fast edge
misplaced mark after lost samples      channelizer's sample-ready term stuck at 1  ``BENCH FAIL 6 words received, 7 expected;
                                       (drawn mutant 6)                            next expected 1a000000``
alignment again after the link reset   link abort no longer clears the alignment   ``BENCH FAIL word 1a000000 at link cycle
                                                                                   1847300, none expected``
word three cycles ahead of a link      model that applies the word of the          ``BENCH FAIL word 1 is 04854aac, expected
reset applied, own cycle lost          reset's own cycle (reset_link)              0487c680``
no word of the burst applied after     model that keeps the settings when both     ``BENCH FAIL word 0 is 050a4ae5, expected
both resets at once                    resets assert together (reset_core)         05014ae5``
words after a power-up with both       link FIFO pointer reset removed (drawn      ``BENCH FAIL 0 words received, 2 expected;
resets asserted before any clock edge  mutant 27), from all ones (smoke)           next expected 02804e2e``
=====================================  ==========================================  ==============================================

Drawn mutants 6 and 102 both pass delays with its fast edge alone, so the
channelizer never holds a sample at 1.75 core periods on that case. With the
stretch beyond the edge, mutant 6 (the channelizer never holds a sample, so
the FIFO never fills and no sample is lost) fails as above. Mutant 102 (the
settings unit pops the held sample and drops it) still passes: samples are
lost in both designs and the next mark is misplaced in both, and only which
words are lost differs. The case sends no packet in that stretch, because
the model cannot say which packets a full FIFO loses.

Not run
-------

The gate-level runs of the changed cases, coverage and the mutant check come
from the release run (record r20), not from this record. No run covers a
link slower than 2.0 core periods, or a short excursion beyond the fast edge
that loses no sample.
