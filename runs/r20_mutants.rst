Mutants of run r20
==================

Release run r20 drew the same 30 mutants over all modules and 20 in control
logic as run r15, because the RTL and the draw's seed are 1.2's. The bench
caught 27 of 30 (90%, bar 85%) and 16 of 20 (80%, bar 70%). Compared with
r15, drawn mutants 6 and 27 are now caught: 6 (the channelizer's sample-ready
term stuck at 1) by delays, whose stretch beyond the fast edge must lose
samples and report the next mark as misplaced, and 27 (the link FIFO's
pointer reset removed) by smoke, with the resets asserted before the first
clock edge (record r19). Every other mutant has r15's verdict. The rows of
the run's mutants.csv that are not caught, as written (43 rows were caught,
29 of them first by smoke)::

    number,draw,verdict,run,change
    1,all,survived,,rtl/timing_engine.v:295: u_eng.sum_valid is never reset
    12,all,survived,,rtl/clock_gate.v:8: u_eng.lanes[0].u_lane.next_word[0].u_gate.test_enable stuck at 0 at pin SCE of u_cfg.carrier[6].u_shadow_gate.u_cell
    20,all,survived,,rtl/sram_512x64.v:22: u_hop.u_bank1.read_q stuck at 1
    95,control,survived,,"rtl/timing_engine.v:144: u_eng.fetch_more stuck at 1 in 'swap && fetch_more', in the logic of u_eng.fetch_batch"
    102,control,survived,,"rtl/cfg_regs.v:53: '~(aligned | is_mark)' inverted, in the logic of u_cfg.fifo_pop"
    103,control,survived,,rtl/timing_engine.v:435: u_eng.det_pending is never reset
    107,control,survived,,"rtl/hop_bank_mux.v:74: '|job_pending[2:0]' stuck at 1, in the logic of u_hop.u_mux.in_flight"

The check again tried no survivor for equivalence, because its prover cannot
model the link FIFO's storage (record r17). The bars are met without it.
Mutant 102 was built by hand and run as record r19 describes: beyond the fast
edge it drops the held sample where the design lets the FIFO fill, so both
lose samples and report the next mark as misplaced, and only which words are
lost differs. The case sends no packet in that stretch, because the model
cannot say which packets a full FIFO loses, so 102 is a test gap that no
check at the ports closes yet.

Survivors of run r15, built and run by hand
-------------------------------------------

Release run r15 left survivors 1, 6, 12, 20, 27, 95, 102, 103 and 107 (record
r15). Each of 1, 12, 20, 27, 95, 103 and 107 was built once by hand as a copy
of the RTL with the one change, and run beside the unchanged RTL on the same
inputs, from all ones as the sign-off's mutant runs start, in a scratch
harness outside the project. The harness holds the project's bench around
the original and a second instance with the change on the same ports, and
probes that compare the ports and the internal signals named below. Mutants
12 and 27 were also run from the sign-off's own mutated netlist of run r15,
with the same results, and that netlist with no mutant selected matched the
original. The RTL, bench and cases were those of release 1.2, except for the
power-up and burst case of mutant 27. Mutants 6 and 102 were built and run as
record r19 describes.

=======  ================================  ==================================================================
Mutant   Change                            Verdict
=======  ================================  ==================================================================
1        timing engine's sum_valid never   Unreachable. Its input was 0 at all 780 core edges in reset on
         reset                             reset_core, the 3 ns pulse included (two edges). A reset aimed at a
                                           cycle with sum_valid at 1 left the mutant's 1 only until the first
                                           edge in reset. The synchronizer releases a core reset only at the
                                           second core edge after the port rises, so every core reset holds
                                           over at least one core edge, and a scan test holds both resets
                                           at 1.
103      timing engine's det_pending       Unreachable, as for 1. The run also showed the report formatter's
         never reset                       waiting word, which has no reset, loading a different word at that
                                           edge while its valid flag is 0; that nothing reads it then rests on
                                           reading.
12       test enable of carrier 6's        No port difference with scan_en at 0, the functional rule. The
         shadow-register clock gate held   pin is that gate's, not the engine lane gate that the row of run
         at 0                              r15 names (the sign-off's netlist ties the gate cell's SCE). With
                                           scan_en at 1 the original's gate opened 16 times and the mutant's
                                           never; the ports differ only when functional operation follows a
                                           scan shift without a reset, for which the interface gives no
                                           outcome. A scan shift of the stitched netlist would catch it; that
                                           rests on reading. make gate-test-pins checks the pin.
20       hop bank 1's read register        Unreachable, power only. On workload its read register differed in
         loaded in every cycle             767,762 cycles and in none of the 15,200 cycles in which the bank
                                           mux takes it; the stored words were equal at the end.
27       link FIFO pointers never reset    Reachable, now caught (record r19). The bench of 1.2 let the link
                                           push a word of all ones before the first reset, which put the
                                           mutant's pointers in step. With both resets asserted before the
                                           first clock edge, the first push moved the Gray pointer by six
                                           places, five unwritten words (ignored packets) were read, and the
                                           fourth word of a back-to-back burst was lost.
95       one extra prefetch of three       Unreachable, with no shift of report timing. On workload, smoke,
         record words at each carrier's    cells, delays and ghost the report words matched in value and
         last batch                        cycle; the extra reads returned within 9 cycles, at least 259
                                           cycles before the carrier finished, and the extractor's side of
                                           the mux was identical. That the extractor can never hold a bank
                                           for a whole batch rests on reading.
107      bank mux's request gate open in   Unreachable, power only. Only the mux's address, lane and source
         every cycle                       registers differed, never in any of the 76,037 wrapper takes or
                                           60,772 return takes on workload.
=======  ================================  ==================================================================

The causes of run r15's record for 20 and 107 hold as run. Its reason for 27,
recovery through the flush after reset, was wrong: the recovery came from
the push before the reset. Not run: a scan shift of a stitched netlist, a
four-state run or a random start for any of these mutants, and any case but
those named.
