Mutants of run r24
==================

Release run r24 ran the sign-off's mutant check on release 1.4's RTL and
bench. It passed with the release bars: 27 of 30 (90%, bar 85%) over all
modules and 17 of 20 (85%, bar 70%) in control logic, in 7,314 s beside the
other checks.

The draw
--------

The draw's seed is that of runs r15 to r21, but 1.4's RTL differs from 1.3's
in cfg_regs.v, hop_schedule.v, hop_extract.v, link_fifo.v, nprach_bank.v,
report_fmt.v and reset_sync.v, so the check drew other mutants under most
numbers; the new reset_sync stages (19, u_core_rst.synchronous.fourth
inverted) and the gated rpt_valid (27, report_rst_n stuck at 0) are among
them, and both were caught by smoke. Of the 44 caught, 29 were caught first
by smoke, 6 by workload, 4 by cells, 3 by backpressure and 2 by coef_rate.
Mutant 102 ('~(aligned | is_mark)' inverted in the logic of
u_cfg.fifo_pop) is drawn again and caught by backpressure, as in record r21.

The rows of the run's mutants.csv that are not caught, as written::

    number,draw,verdict,run,change
    1,all,survived,,rtl/timing_engine.v:295: u_eng.sum_valid is never reset
    12,all,survived,,rtl/clock_gate.v:8: u_eng.lanes[0].u_lane.next_word[0].u_gate.test_enable stuck at 0 at pin SCE of u_cfg.carrier[6].u_shadow_gate.u_cell
    21,all,survived,,rtl/sram_512x64.v:22: u_hop.u_bank1.read_q stuck at 1
    95,control,survived,,"rtl/timing_engine.v:144: u_eng.fetch_more stuck at 1 in 'swap && fetch_more', in the logic of u_eng.fetch_batch"
    103,control,survived,,rtl/timing_engine.v:435: u_eng.det_pending is never reset
    107,control,survived,,"rtl/hop_bank_mux.v:74: '|job_pending[2:0]' stuck at 1, in the logic of u_hop.u_mux.in_flight"

The check again tried no survivor for equivalence, because its prover cannot
model the link FIFO's storage (record r17), and none for differences that
no output uses, because it cannot model the design's memory cells. The bars
are met without either.

Each survivor judged again
--------------------------

The six survivors are the six changes that survived run r21, on the same
lines; 21 is r21's 20 under a new number. Their files (timing_engine.v,
clock_gate.v, sram_512x64.v and hop_bank_mux.v) are unchanged since release
1.2.1 (``git diff 18e09dd fd52f22`` on them is empty). The judgement below
rests on record r20's hand runs on 1.2's RTL and on reading 1.4's changes;
none of these mutants was built by hand and run on 1.4's RTL.

=======  =====================================================================
Mutant   Verdict in 1.4
=======  =====================================================================
1        Unreachable, as in r20, if every core reset holds over a core edge
         at which the register's input is 0. 1.4's synchronizer holds the
         core reset tree low over at least two core edges for a pulse of
         any length (the captured input passes third and fourth), where
         1.2's held it over at least one, so the registers that drive the
         input are cleared at the first and the input is 0 at the second.
         That rests on reading reset_sync.v; no run aimed a reset at a
         cycle with sum_valid at 1 on 1.4's RTL.
103      Unreachable, as for 1.
12       No port difference with scan_en at 0, as in r20. make
         gate-test-pins checks every gate's test pin on the RTL, in CI.
21       Unreachable, power only, as r21's 20 in r20: the bank mux never
         takes the read register in the cycles where it differs.
         hop_extract.v changed only in the occasion check's inputs.
95       No port difference in r20's runs; that the extractor can never hold
         a bank for a whole batch rests on reading, as in r20.
107      Unreachable, power only, as in r20.
=======  =====================================================================

Not run: a hand run of any survivor on 1.4's RTL, a scan shift of a
stitched netlist with mutant 12, and the sign-off's equivalence and
unused-difference tries, which its prover cannot make on this design.
