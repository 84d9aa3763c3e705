Mutants of run r21
==================

Release run r21 ran the sign-off's mutant check on both configurations, on
release 1.2.1's RTL and bench (nprach_bank) and on release 1.3's patched RTL
and bench (nprach_bank_eco1, from build/eco/src). Both passed with the
release bars, 26 of 30 (85%) over all modules and 14 of 20 (70%) in control
logic.

============================  ==================  ==================  ==================
Figure                        1.2.1 (r20)         1.2.1 (r21)         1.3 ECO (r21)
============================  ==================  ==================  ==================
drawn mutants caught          27 of 30 (90%)      27 of 30 (90%)         27 of 30 (90%)
control mutants caught        16 of 20 (80%)      16 of 20 (80%)        17 of 20 (85%)
============================  ==================  ==================  ==================

The draw
--------

The ECO's run drew the same 50 mutants as run r20: its mutants.csv and that
of 1.2.1 in the same run name the same change for every number, and differ
only in the line numbers of four mutants (0, 9, 29 and 94) in
report_fmt.v and link_fifo.v, which the RTL patch lengthens by a line above
them. No mutant fell on a line that the patch adds.

Caught and survived
-------------------

Drawn mutant 102 ('~(aligned | is_mark)' inverted in the logic of
u_cfg.fifo_pop) survived runs r15 and r20 and is caught in the ECO's run, by
backpressure. As the verification plan (Link overrun) expects, it drops the
held sample where the design lets the FIFO fill, so beyond the fast edge no
link word is refused, and the word 53 that the model puts there never comes.
The other 43 mutants were caught in both files. The case that caught each
first differs for five of them (0, 10, 29 and 98 by backpressure in 1.2.1's
file and by workload in the ECO's, 6 by delays and by backpressure), as the
order of the runs differs. Of the ECO file's 44 caught, 29 were caught first by smoke, 6
by workload, 4 by cells, 3 by backpressure and 2 by coef_rate. 1.2.1's file
in r21 gives the same verdict as r20 for every mutant.

The rows of the ECO run's mutants.csv that are not caught, as written, with
the copy's folder cut from the path::

    number,draw,verdict,run,change
    1,all,survived,,rtl/timing_engine.v:295: u_eng.sum_valid is never reset
    12,all,survived,,rtl/clock_gate.v:8: u_eng.lanes[0].u_lane.next_word[0].u_gate.test_enable stuck at 0 at pin SCE of u_cfg.carrier[6].u_shadow_gate.u_cell
    20,all,survived,,rtl/sram_512x64.v:22: u_hop.u_bank1.read_q stuck at 1
    95,control,survived,,"rtl/timing_engine.v:144: u_eng.fetch_more stuck at 1 in 'swap && fetch_more', in the logic of u_eng.fetch_batch"
    103,control,survived,,rtl/timing_engine.v:435: u_eng.det_pending is never reset
    107,control,survived,,"rtl/hop_bank_mux.v:74: '|job_pending[2:0]' stuck at 1, in the logic of u_hop.u_mux.in_flight"

The check again tried no survivor for equivalence, because its prover cannot
model the link FIFO's storage (record r17), and tried none for differences
that no output uses, because it cannot model the design's memory cells. The
bars are met without either.

Each survivor judged again
--------------------------

The six survivors are six of record r20's seven, with the same change on the
same line. Their files (timing_engine.v, clock_gate.v, sram_512x64.v and
hop_bank_mux.v) are equal in release 1.2.1 and in the ECO's copy (sha256 of
each compared in the release build), and the ECO's logic reads none of their
signals: it joins the link FIFO's write side, the core's accept from the
FIFO and the global status slot of the report formatter. The judgement below
rests on record r20's runs by hand on release 1.2's RTL and on reading the
patch; none of these mutants was built by hand and run again on the ECO's RTL.

=======  =====================================================================
Mutant   Verdict in 1.3
=======  =====================================================================
1        Unreachable, as in r20: every core reset holds over a core edge at
         which the register's input is 0. The patch changes no reset of the
         timing engine.
103      Unreachable, as for 1.
12       No port difference with scan_en at 0, as in r20. The ECO's flip-flops
         are on chains 5 and 7 and use no clock gate; make gate-test-pins
         checks every gate's test pin on the RTL, in CI.
20       Unreachable, power only, as in r20: the bank mux never takes the read
         register in the cycles where it differs.
95       No port difference in r20's runs; that the extractor can never hold a
         bank for a whole batch rests on reading, as in r20.
107      Unreachable, power only, as in r20.
102      Caught (above). Record r20's test gap, that no check at the ports
         told which words a full FIFO loses, is closed for this mutant by the
         word 53, since the mutant loses its words without a refusal.
=======  =====================================================================

Not run: a hand run of any survivor on the ECO's RTL, a scan shift of a
stitched netlist with mutant 12, and the sign-off's equivalence and
unused-difference tries, which its prover cannot make on this design.
