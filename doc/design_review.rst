Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. Each finding below was
shown with a failing case and checked against the plan and the kit. A second
set of cases (S1 to S5) came from a later reading of the plan and the
requirements, a third (F1 to F7) from a review of the landed design, and a
fourth (H1 to H11) from a reading of release 1.0's hand-off set and layout as
a chip integration team takes them, a fifth (P1 to P4) from release 1.1's
power on the workload and its layout's readiness for a later fix, and a
sixth (T1 to T4) from release 1.2's surviving mutants, read for the inputs
that no run gave, a seventh (E1 to E6) from a review of release 1.3's ECO
plan by one reviewer who had the interface, the plan and the ECO plan alone,
and an eighth (M1 to M3) from a reading of release 1.3's RTL and documents
against the interface and the integration notes. The
last column names the bench run (tb, with its case), model check (model, in
model/checks.py) or flow run that covers the finding; a cover that does not
exist yet is marked open.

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
     - tb ghost; gate-level simulation from three random fills and all ones
       (sign-off gatesim, run r05)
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
   * - F1
     - In reset_link and the long reset of reset_core, the reset was released
       1 ns after the clk_link edge of its last cycle, and the packet meant
       for the first cycle after the reset was sampled at that same edge, in
       reset. An RTL that accepted a word in the first cycle after a reset
       could pass.
     - medium
     - The packet is at the first edge after the release. The testbench fails
       on any packet word sampled in a reset, and counts the words sampled at
       the first edge after a release against the case's header. Seen to
       fail on the earlier reset_link case file.
     - tb reset_link, reset_core, reset_busy
   * - F2
     - Both core resets of reset_core fell while the report FIFO and the
       status slots were empty, so the interface's outcome of a core reset
       on a busy report stream (FIFO and slots cleared, no word sent) was
       never exercised.
     - medium
     - New case reset_busy: eight carriers at threshold 0, rpt_ready low from
       before their search into a core reset after it, with the FIFO full
       and the end-of-period words waiting, and an access in the first cycle
       after the reset. No held word may appear after the reset. Seen to fail
       on a copy of the report formatter whose slots survive a core reset.
     - tb reset_busy
   * - F3
     - The mutant record was not committed, the documents' survivor counts did
       not add up, and the FIFO-pointer survivor had no test.
     - low
     - runs/ holds the mutant excerpt of the whole sign-off run, and the
       verification document explains each survivor. A burst of
       TIMING_OFFSET writes up to a core reset pulse catches link FIFO
       pointers reset by the core reset alone. The survivor actually drawn
       (pointers never reset) is equivalent in two-state simulation.
     - tb reset_core; sign-off mutants
   * - F4
     - The interface said that the coefficient write buffer drains only in
       idle cycles of the MAC stream, about 8 in every 120, while the plan
       said about 24 and the RTL drains in every cycle without a coefficient
       read, stall cycles included. The outcome of a COEF_WRITE right behind
       a COEF_SWAP was not stated.
     - low
     - The interface and the plan give one figure, 24 of every 120 core
       cycles (96 reads a frame), and state both outcomes of a write behind
       a swap: dropped and counted when the swap waits for the buffer, kept
       for the next load when the buffer was empty.
     - tb coef_rate; interface document
   * - F5
     - The eleven bench runs take about 300 s against the sign-off's guide
       of 40 s, which makes the mutant and gate-level checks long.
     - low
     - Not met. Every case needs the 8 ms start time of its first occasion,
       the occasion and up to 4 ms of search, so each simulates 14 to 44 ms
       of link time, and the generator already ends each case 2,000 link
       cycles after its last search. About two thirds of the simulator's
       time goes to the 78 clock gates, whose kit latch models are evaluated
       on every edge, and a tenth to the bench itself. Nothing was cut.
       Release 1.2's 191 gates take the twelve runs to 595 to 618 s
       (records r14 and r15).
     - README, Status (open)
   * - F6
     - The integration notes put the chip's drop from its pads to the feed
       points on top of the block's 3%, but the drops of the levels add, so
       the 3% must be shared out.
     - medium
     - The integration notes share the 3% out. The block's measured share
       from its feed points is 0.078% (0.94 mV, VSS) at the workload's power,
       so the chip may drop 2.92%. The notes budget the block at 0.5% and the
       chip at 2.5%. The sign-off still holds the block to the whole 3%.
       Release 1.1 measures 0.16% (1.94 mV, VSS).
     - sign-off ir; integration notes
   * - F7
     - The floorplan aims at 53% starting utilization, but the floorplan
       check measured 52.2%.
     - low
     - The floorplan script added the core margin a second time after its
       search, so the die was 20 um wider and 13 um taller than 53% needs.
       Counted once, the die is 2,472.32 x 1,649.18 um (4.077 mm2, was
       4.148 mm2) at 53.1%.
     - floorplan check
   * - H1
     - The abstract's obstructions cover Metal1 to Metal5 over the whole die
       outside the keep-out, so all 90 signal pins lie inside an obstruction
       on their own layer and a chip router can't reach them without a
       spacing error.
     - high
     - Each signal pin is opened on its layer from the die edge by the
       layer's spacing to a wide obstruction (0.21 um on Metal2 and Metal3),
       derived from the pins in the database; every other area stays
       blocked. On the 1.0 abstract the views check reports 90 of 90 pins
       covered.
     - views check (pin access, open area); faults covered and open
   * - H2
     - Bus bits leave the pin placer out of order (rpt_data 9..3, 31, 30,
       2, ..., scan_out 2, 0, 1, 4, ...), and the report pins sit at y 554
       to 623 um while the report formatter is placed at y 900 to 1,123 um.
       The worst setup path of 1.0 is that gap (rpt_data[30], +0.991 ns).
     - medium
     - Every pin is placed by position, each bus in index order, the report
       stream beside its formatter, each chain's scan_in and scan_out
       together (plan, section Pins). At placement the worst report output
       moved from +1.683 to +2.221 ns.
     - floorplan check (bus order and pairing; fault bus_swap); sign-off slack
   * - H3
     - The three 256x32 history and coefficient macros stand on the north
       edge east of the middle, 1.3 to 1.8 mm from the channelizer's MAC
       lanes, whose one-cycle accumulator loop takes three 32-bit read words
       a cycle.
     - medium
     - The row moved to the north-west corner beside the channelizer and the
       link side. At placement the MAC loop slack rose from 0.591 to 0.922
       ns, the SRAM read paths from 1.859 to 2.187 ns, and wire length fell
       from 3.269 to 3.235 m (plan, section Channelizer memories).
     - sign-off slack; plan table
   * - H4
     - The clock pins drive about 1.3 mm of wire to their root buffers
       (0.156 pF on clk_core), so the insertion delay depends on the chip's
       driver: 1.73 to 2.18 ns over the Liberty's input-slew range.
     - medium
     - A clock-tree buffer stands on the first row above each clock pin
       and drives the trunk. The pin load fell to 0.020 pF, and the register
       arrivals move 0.15 ns over drivers from buf_1 to buf_16 (0.90 ns
       before). Their sensitivity to the slew at the pin itself stays about
       0.17 ns over 0.05 to 0.5 ns (integration notes, section Clocks).
     - integration notes table; sign-off clocks
   * - H5
     - The hand-off constraints are copies of the block's, which source a
       file of the sign-off installation and pick each port budget's
       reference clock pin afresh in every session, so the chip can't read
       them and the views and reports were built against other pins.
     - high
     - flow/handoff_sdc.tcl writes each mode's constraints resolved: every
       port budget names its reference clock pin, nothing is sourced, and a
       header says how the file was generated. The Liberty views and the
       hand-off reports are made from exactly these files.
     - views check (generated, sources nothing, a pin in every port delay);
       fault of a budget without its pin
   * - H6
     - The sign-off gives +0.991 ns for rpt_data[30] and 0.074 ns of shift
       hold, the hand-off reports +0.796 and 0.048 ns, with no cause stated.
     - medium
     - Measured one cause at a time on one block: the layout tool's timer
       took the budgets' reference 0.138 ns earlier than OpenROAD's, the
       flow's own extraction differed by 0.016 ns, and the sign-off reads
       an older revision of the kit's Liberty (0.1.3 against 0.1.4), about
       0.06 ns. The reports are now timed in OpenROAD on the sign-off's
       kind of extraction, which left +0.934 against +0.991 ns on 1.0, the
       Liberty revision and, for shift hold, 0.012 ns of reference pin. On
       1.1 the worst path reads +0.992 ns in the hand-off reports and
       +1.233 ns at sign-off, and +1.234 ns with the sign-off's Liberty, so
       the whole difference is the revision. The
       plan's corner wording is corrected (nominal rules, capacitance scaled
       by 1.12 and 0.88), and a 125 C wire resistance (x1.353 from the kit's
       temperature coefficient) costs the worst paths 0.003 to 0.033 ns
       (on 1.2, at most 0.015 ns on data paths, record r18).
     - flow manual, section Timing figures; hand-off reports
   * - H7
     - scan_en is held constant in both modes, so its tree to 11,117
       scan-enable pins (clock-gate test enables included) has no setup or
       hold check, and the capture cycle is never timed.
     - high
     - A third mode, capture (scan_mode 1, scan_en timed with 10 ns budgets,
       both clocks at 40 ns), is timed by the sign-off and repaired for hold
       in the flow. The tester pulses one clock a capture cycle, so the link
       FIFO crossings keep their functional bound (integration notes,
       section Test modes).
     - sign-off slack, capture mode
   * - H8
     - The shift mode times reset removal although the resets are held
       inactive during shift, and the hold repair placed delay cells on the
       reset inputs for it.
     - low
     - Both resets are held at 1 by case analysis in shift and capture. The
       four delay cells on rst_link_n and rst_core_n are gone.
     - sign-off constrained, slack; hand-off netlist
   * - H9
     - Every Liberty view is functional, the reset pins carry setup arcs,
       the views hold no leakage, and the fast view times the SRAMs with
       the kit's -55 C model without saying so.
     - medium
     - Views for each mode and corner (shift and capture too, one session
       each), reset arcs given as recovery and removal after the timer
       shows that the resets reach only asynchronous pins, the block's
       leakage at each corner, and a note in each view whose SRAM model is at
       another temperature. Internal and switching power stay out, since they
       depend on the chip's activity.
     - views check; faults of an unmarked SRAM view and of reset arcs turned
       back to setup
   * - H10
     - The router leaves 24 violations among supplies and blockages out of
       its count, and no record names them.
     - medium
     - All 24 were the block's own supply stripes (14 on Metal5, 10 on
       TopMetal1) ending exactly on the keep-out's blockage. Every grid shape
       now stops short of it by its layer's spacing; five TopMetal1 vias that
       could not keep it are left out. The finished layout is checked once
       more with supplies and blockages, and finds none. The list is in the
       tools notes.
     - finish stage's check of the layout; sign-off routing and drc
   * - H11
     - In two-state simulation from random power-up values, seeds 12, 15
       and 21 fail the smoke case by one power step, because a reset
       synchronizer can start at 0 and never fall, so registers behind a
       closed clock gate keep their random start.
     - medium
     - The bench starts with both resets released and asserts them after
       four link edges, as a chip's power-on does. make bench-powerup runs
       smoke from six fixed random starts; all pass (three failed with the
       old start). The workload latency moved by one cycle to 397,562.
     - make bench-powerup (CI); sign-off bench
   * - P1
     - Sequential power dominates release 1.1's 62.1 mW on the workload:
       flip-flops 34.8 mW and the clock tree 11.7 mW. 4,928 of the 11,039
       flip-flops take the free clock in every cycle (21.9 mW), and 4,659 of
       them change in fewer than 10% of the cycles; the 78 clock gates save
       little on this workload (record r12).
     - high
     - 113 more clock gates (191 in all) behind the kit's clock gate with its
       test enable on scan_en: SRAM wrapper data, mask and read registers,
       FIFO words, status slots, queues, pipeline stages, the FFT's
       butterfly stages and the hop extractor's job, product and schedule
       registers, each opened in its load cycle (plan, section RTL changes
       of release 1.2). The function is that of 1.1: model, bench and cases
       unchanged.
     - sign-off power and goals, 31.6 mW (records r14, r15); sign-off
       bench, gatesim, equiv, rtl; make own-checks (scan shift)
   * - P2
     - Setup slack of +1.233 ns (14% of the period) lies far above the stage
       margins of the flow manual, so cells are sized for slack that the
       block does not need and cost power in every cycle.
     - low
     - After setup repair at placement and at the tree, cells give their
       power back while the stage margin (0.70 ns) stays (repair_timing
       -recover_power). On release 1.1's layout this recovered nothing; on
       1.2's it resized about 800 cells down at placement, worth 0.4 mW on
       the project's estimate. The stage losses are measured again by make
       correlation on the release build.
     - make power-estimate (record r13); make correlation and sign-off
       slack (record r15)
   * - P3
     - Shift mode timed hold on the link FIFO crossings' functional data
       pins, which kept about 45 hold delay cells that no shift path needs.
     - low
     - The shift constraints cut hold between the two clocks: no chain
       changes clock (chain 7 takes the link domain alone), so every such
       path ends on a data pin that the scan mux deselects while scan_en is
       held. Setup stays timed. Shift now keeps one added and one resized
       cell, each listed with the hold path that needs it (the shift hold
       stage's report).
     - shift hold stage's report; sign-off slack, shift mode (record r15)
   * - P4
     - The layout has no spare cells, so a later functional fix would need
       every layer again.
     - medium
     - 59 spare groups of ten cells (two NAND2, two NOR2, AND2, two INV,
       BUF, MUX2 and a scan flip-flop), 590 cells or 1% of the synthesized
       count, on a 208.7 um grid over the free core after the first global
       placement, inputs tied through tie cells, outputs open, gates
       dont_touch and flip-flops not, named spare_*. Their list with
       locations stands in the integration notes.
     - make spare-check (with an open input refused) and sign-off
       structure, placement (record r15)
   * - T1
     - Every run had clk_link at 16.276 ns against clk_core at 8.68 ns, and
       the interface gave neither the range of link rate that the bank takes
       nor the outcome beyond it. No run reached the channelizer's stall,
       where survivors 6 and 102 of release run r15 sit.
     - medium
     - The interface specification states the range (Link rate): a link
       period from 1.75 to 2.0 core periods, the fast edge from the
       channelizer's frame budget (plan, Rates and cycle budgets). Beyond
       the fast edge, words that arrive at a full link FIFO are lost, every
       later mark is misplaced (status 52), and a reset realigns the bank.
       The bench takes the link period from the case and the model follows
       it. Mutant 6 is caught. Mutant 102 changes only which words are lost
       beyond the edge, which no check at the ports sees.
     - tb delays (fast edge, then beyond it, the misplaced mark and the
       realignment after a link reset), tb levels (slow edge), model link;
       records r19, r20
   * - T2
     - A word accepted by the link just before a reset had no stated
       outcome, and survivor 27 (link FIFO pointers never reset) is in that
       logic.
     - low
     - The interface specification states it (Words before a reset): a word
       decoded before a link reset alone is kept, one decoded before a core
       reset or both resets is cleared with the settings, and one that has
       not entered the FIFO when a reset asserts is lost. With the nominal
       clocks a word three link cycles ahead of the reset is decoded, one in
       its own cycle is lost, and one or two cycles ahead can be either.
       Mutant 27 was hidden by the bench's power-up, which let the link push
       a word of all ones before the first reset. The bench now asserts both
       resets before the first clock edge and smoke sends its settings back
       to back, so the mutant loses a word and is caught.
     - tb reset_link (link reset alone), tb reset_core (core reset alone and
       both at once), tb smoke (power-up), model link; records r19, r20
   * - T3
     - Survivors 1, 12, 20, 95, 103 and 107 of run r15 had no test and no
       stated reason from the input rules, and the causes of 12, 20 and 107
       came from reading alone.
     - low
     - Each was built by hand and run, and its cause traced (record r20),
       which gives for each either the test or the input rule that keeps it
       out of reach.
     - record r20; make gate-test-pins (12)
   * - T4
     - The pending mutant row began with 'tool:' although test gaps, not
       the sign-off's prover, stood between the design and the bar.
     - low
     - With mutants 6 and 27 caught the drawn set meets the bar, so the row
       is removed. The prover's limit on the link FIFO's storage remains and
       is recorded (record r20).
     - sign-off mutants (record r20)
   * - E1
     - The ECO plan put overrun_held and the synchronizer on the FIFO's
       pointer resets and took them for resets of either domain. They are
       asserted only while both resets are asserted together, so after a
       link reset alone the held flag and overrun_sent stayed set and a
       second episode gave no word, and after a core reset alone the flag
       gave a code 53 word with no word lost.
     - high
     - overrun_held is on the core reset and holds only while the core
       accepts from the FIFO (accept = ready & run_core), which clears it in
       the flush after a link reset and masks refusals still in the
       synchronizer after either reset. overrun_sent follows it.
     - tb delays (an episode ended by a link reset alone, and the word again
       in the next one), tb backpressure (an episode ended by a core reset
       alone, with no word after it); sign-off equiv and rtl on the ECO
   * - E2
     - The ECO plan's table of moved pins put the flag's Q straight on the
       SCD of u_link/valid_q, a scan step of about -0.3 ns against the link
       clock's hold uncertainty.
     - high
     - The table was wrong, not the script: the flag drives hold12052 through
       inv_1, nor2_1 and buf_0, and takes its scan input from hold12051
       through and2_0 and mux2_0 (+0.09 and +0.05 ns). The ECO plan now lists
       every moved pin of chain 7.
     - sign-off slack (hold, every mode); make own-checks (scan shift
       through chain 7)
   * - E3
     - With the report FIFO full a waiting 53 was replaced by a later 51 or
       52, and overrun_sent, set when the word took the slot, kept it from
       being offered again, so the loss was never reported.
     - medium
     - overrun_sent is set when a 53 leaves the slot for the report FIFO,
       and the overrun asks for the slot again whenever no 53 waits in it,
       so it takes the slot back in the next cycle with bit 14 set. The
       interface states the outcome (Where requests meet).
     - open: no bench run lets a 51 or 52 meet a waiting 53; the outcome
       rests on the model and on the ECO's equivalence with the patched RTL
   * - E4
     - An overrun in the cycle of a swap error took the slot and left the
       51 word only as bit 14.
     - low
     - A swap error, as a misplaced mark, goes first, and the overrun takes
       the slot in the next cycle.
     - sign-off equiv and rtl on the ECO; no bench case puts a swap error
       in the overrun's cycle (interface, Where requests meet)
   * - E5
     - A refusal held for one link cycle can fall between core clock edges
       when the link period is under about 1.1 core periods.
     - low
     - The interface states that the word is sent for link periods above
       1.1 core periods. Every period of its range and the bench's excursion
       at 1.5 core periods leave more than 4 ns.
     - tb delays (1.5 core periods); no run below the range
   * - E6
     - The interface still said that codes 53 to 63 are unused and that the
       bank does not report a loss, and had no rows for the word where
       requests meet or at a reset of one domain.
     - medium
     - The interface states the word, its timing, where it meets codes 51
       and 52, and its outcome at each reset (Link rate, Report stream,
       Where requests meet, Reset of one domain), as release 1.3's.
     - model overrun; tb delays, backpressure
   * - M1
     - A FRAME word in the free link cycle after a mark numbered that mark, a
       setting written up to about 97 samples after a mark was copied at it,
       and a link reset 100 to 375 core cycles after a due mark left its
       occasions without a word 49: the mark acted at the hop extractor's
       frame tick, about 724 core cycles after it was decoded.
     - high
     - The mark acts where cfg_regs decodes it, in link order: frame number,
       settings copy, occasion check and busy. The shifter still takes the
       channel and NCO word at the tick (interface, Carrier settings).
     - tb reset_busy (frame-mark episodes after its core reset)
   * - M2
     - rst_link_n falling just before a clk_link edge that pushes a word
       cleared run inside the cycle, so write_bin, write_gray and the word's
       clock gate, which only both resets clear, could take different values
       of push; the read side had the same fault with rst_core_n.
     - high
     - Every reset synchronizer asserts at a clock edge through two clocked
       stages after the capture (interface, Words before a reset).
     - make reset-assertion (own checks, CI), make reset-timing; model link;
       tb reset_link
   * - M3
     - The interface and the plan left open what a frame without its mark,
       a pending FRAME value at a link reset, bits outside the fields, a
       second swap and the report FIFO's depth do, and README gave the codes
       51 and 52 the wrong way round.
     - low
     - The documents state what the RTL does.
     - none (documents)
