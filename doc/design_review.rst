Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. Each finding below was
shown with a failing case and checked against the plan and the kit. A second
set of cases (S1 to S5) came from a later reading of the plan and the
requirements. The last column names the bench run (tb, with its case), model
check (model, in model/checks.py) or flow run that covers the finding; a
cover that does not exist yet is marked open.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 30 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Each repetition makes only one of the +6 and -6 hops, so with a plain
       first-repetition write one term keeps power-up content or the last
       period's value: false reports at one repetition, ghosts of a strong
       preamble in the next period.
     - high
     - The first repetition writes the product and zero to the other 6-hop
       term. The engine reads only candidates in the configured set.
     - tb ghost; gate-level simulation from random fills (open)
   * - R2
     - From the second repetition the hop depends on a Gold sequence seeded
       with the cell identity, and the format sets the group length; neither
       was a setting.
     - high
     - Per-carrier CELL and format settings; hop generator per TS 36.211
       section 10.1.6.1.
     - model hop pattern checks for cells 0, 1, 503 at R 2 and 8, both
       formats; tb cells
   * - R3
     - No system frame number, so occasions drift: a 240 ms period across the
       1024-frame wrap starts 16 frames early.
     - high
     - FRAME setting gives the number of the next mark; a 10-bit counter
       applies the period and start rule.
     - model frame-wrap check
   * - R4
     - The 40 ms gap was missing from the group schedule.
     - high
     - The gap is part of the group schedule and of the end-of-period time.
       The plan placed it after 64 groups; S1 corrects that to 256.
     - model gap check at R 32 and 128 (too long for the bench)
   * - R5
     - NPRACH tones sit half a tone off the 64-point grid and lose 3.9 dB.
     - high
     - The NCO setting includes the 1.875 kHz half tone, so subcarrier s lands
       on bin (s - 24) mod 64.
     - model single-tone check
   * - R6
     - A reset of one domain alone desynchronizes the link FIFO; a short core
       reset pulse is missed by the other side.
     - high
     - Replaced by the start/stop handshake of the plan (Link FIFO and reset
       handshake): no pointer is reset by one domain alone, flushing is
       synchronous, reset pulses are stretched by the reset synchronizers.
     - tb reset_link, reset_core (short pulse, access after each reset)
   * - R7
     - Report back-pressure stalls the engine past the 4 ms deadline.
     - medium
     - The engine never waits; a detection that finds no room is dropped and
       counted in the end-of-period word.
     - tb backpressure
   * - R8
     - Aligned carriers put all eight decimated outputs in one frame, and the
       FFT outputs are overwritten a frame later.
     - medium
     - Two filter products a cycle; the shifter captures its channels as the
       FFT delivers them.
     - tb workload
   * - R9
     - The timing advance had no reference.
     - medium
     - Bin 0 is zero delay at the link: alignment to the first frame mark,
       window delay and timing offset K.
     - tb delays; model timing-advance check
   * - R10
     - Fixed point not closed: products overflow at 128 repetitions or lose
       weak preambles at one.
     - medium
     - Shift by log2 R with saturation; every truncation stated; the model is
       bit-exact.
     - tb levels; model strong/weak check at R 128 and 1
   * - R11
     - SRAM input hold (1.0 ns slow, 0.4 ns fast) exceeds flip-flop
       clock-to-output on about 500 inputs.
     - medium
     - Macro clocks taken early in the clock tree stage; the rest repaired at
       both corners with margin; room left beside the pin edges.
     - route run (runs, first routed layout): macro clocks 0.43 to 0.87 ns
       early, hold met at slow and fast; sign-off slack
   * - R12
     - FIFO storage words and reset flags cross domains unbounded.
     - medium
     - Every crossing bounded by set_max_delay of at most 8.68 ns with
       -ignore_clock_latency and set_false_path -hold; storage is a qualified
       crossing.
     - early sign-off run in CI: constrained, exceptions and sdc pass;
       crossings in the whole sign-off run
   * - R13
     - The cell estimate was too low.
     - medium
     - Estimate corrected; lane count set from the first synthesis.
     - first synthesis count in runs/
   * - R14
     - The gap between the strip columns was narrower than two halos.
     - low
     - Gap of at least 100 um.
     - floorplan check script (gap 110.2 um, halos of 40 um clear)
   * - R15
     - The locked cell ceiling lets synthesis reach 96,000 cells.
     - low
     - No change: the setting is a ceiling; the placed-cell count is measured
       and reported against 32,000.
     - placed-cell count in the README
   * - R16
     - Smaller gaps: decimator alias rejection, report word type, search
       range, word order with two lanes, coefficient rate bound.
     - low
     - Stated in the plan and the interface: rejection figures, codes 48 to
       63, range by format, order independent of lanes, rate bound through the
       write buffer.
     - tb coef_rate; interface document
   * - S1
     - The 40 ms gap is specified after 64 symbol groups, but TS 36.211
       section 10.1.6.1 inserts it after 64 repetitions (256 groups): at 32
       repetitions the extractor would pause mid-preamble.
     - high
     - Gap after every 256 groups.
     - model gap check at R 32 and 128
   * - S2
     - A link reset asynchronously clears core flip-flops that feed running
       settings logic, so a settings write can be partly captured.
     - high
     - A link reset never reaches core flip-flops asynchronously: the core
       learns of it through the synchronized run flag and then flushes and
       aborts synchronously.
     - tb reset_link
   * - S3
     - Packet framing cannot recover after a reset in the middle of a packet.
     - high
     - Every packet is one word, so there is no framing state to lose.
     - tb reset_link, reset_core (packet word in flight)
   * - S4
     - The end-of-period word has no defined outcome when the report FIFO is
       full.
     - medium
     - Status words wait in per-carrier slots outside the FIFO and never drop;
       a second status word of a carrier replaces the first and sets a flag.
     - tb backpressure
   * - S5
     - A link reset that hides a frame mark leaves the frame number wrong for
       good.
     - medium
     - A link reset clears the frame number and the alignment; no occasion
       starts until FRAME is written again and a new mark has aligned the bank.
     - tb reset_link
