Mutants of run r15
==================

The sign-off's mutant check in release run r15 (the release build of 1.2)
caught 25 of 30 drawn mutants (83.3%, bar 85%) and 16 of 20 in control logic
(80%, bar 70%). The drawn set fails its bar by one mutant. The draw is not
1.1's, because the RTL of 1.2 has new lines to draw from. The check could not
try the survivors for equivalence: its prover cannot model a memory cell
($mem_v2) of the RTL (mutants/proofs/proof_model.log). The rows below are
every row of the run's mutants.csv that is not caught, as written (41 rows
were caught)::

    number,draw,verdict,run,change
    1,all,survived,,rtl/timing_engine.v:295: u_eng.sum_valid is never reset
    6,all,survived,,"rtl/channelizer.v:34: u_chan.sample_index[3] stuck at 0 in 'sample_index[3:0] == 4'd15', in the logic of u_cfg.smp_ready (Yosys's $eq, pin A, bit 3 of 4)"
    12,all,survived,,rtl/clock_gate.v:8: u_eng.lanes[0].u_lane.next_word[0].u_gate.test_enable stuck at 0 at pin SCE of u_cfg.carrier[6].u_shadow_gate.u_cell
    20,all,survived,,rtl/sram_512x64.v:22: u_hop.u_bank1.read_q stuck at 1
    27,all,survived,,"rtl/nprach_bank.v:29: rst_link_n stuck at 1 in 'rst_core_n | rst_link_n', in the logic of both_rst_n"
    95,control,survived,,"rtl/timing_engine.v:144: u_eng.fetch_more stuck at 1 in 'swap && fetch_more', in the logic of u_eng.fetch_batch"
    102,control,survived,,"rtl/cfg_regs.v:53: '~(aligned | is_mark)' inverted, in the logic of u_cfg.fifo_pop"
    103,control,survived,,rtl/timing_engine.v:435: u_eng.det_pending is never reset
    107,control,survived,,"rtl/hop_bank_mux.v:74: '|job_pending[2:0]' stuck at 1, in the logic of u_hop.u_mux.in_flight"

Causes
------

Six survivors are the mutations that survived in 1.1 (record r05's mutants
1, 8, 27, 95, 105 and 106), on logic whose expressions 1.2 left as they were
(only their line numbers moved). Each was built by hand in a copy of 1.1's
RTL and run on the cases that r05_mutants.rst names; they were not rebuilt on
1.2's RTL. Three are new, all in the clock gating of 1.2; their causes below
were found by reading the RTL and the SRAM model, and were not built and run
by hand.

=========  ==========================================  ===============================================
Mutant     What it changes                             Why no test of the held bench reaches it
=========  ==========================================  ===============================================
1, 103     the register loads its input in reset       As in 1.1 (r05 mutants 1 and 106): the reset
           instead of being cleared                    synchronizer holds every core reset over a
                                                       clock edge, at which both inputs are 0.
6, 102     smp_ready always 1; samples held or         As in 1.1 (r05 mutants 8 and 105): the stall
           dropped the other way while it is 0         needs a third channelizer frame to close while
                                                       one streams, which 15.36 Msps never gives.
27         link FIFO pointers never reset              As in 1.1 (r05 mutant 27): two-state runs
                                                       recover through the flush after reset; the
                                                       project's four-state reset check refuses it.
95         one extra prefetch of three record words    As in 1.1 (r05 mutants 95 and 99): the reads
           at each carrier's last batch                have no side effect.
12         the test enable of one clock gate of the    Scan only: the functional bench holds scan_en
           engine lane's record words held at 0        at 0, where the gate's test enable does
                                                       nothing. In scan shift the gate would stay
                                                       closed and the chain through its 64
                                                       registers would not shift; the project's scan
                                                       shift check runs on the layout's netlist, not
                                                       on mutants. 1.1's draw had the same kind of
                                                       mutant, which its sign-off set aside.
20         the read register of hop bank 1 loaded in   Power only: rdata_q is taken by the bank mux
           every cycle, and the macro's read enable    only in the cycle after a read, when both
           high on every access                        designs load the read data. Between reads the
                                                       mutant reloads the held output, and after a
                                                       write the kit's model drives the written word
                                                       (write-through with both enables high), which
                                                       no one takes. The macro's read enable during
                                                       writes changes no stored word.
107        the bank mux's request gate open in every   Power only: address, lanes and the source
           cycle                                       select of the four banks then load in every
                                                       cycle, but a bank's wrapper takes them only
                                                       with its request, which loads at the same edge
                                                       in both designs.
=========  ==========================================  ===============================================

A test that catches 12 or 20 must look at scan shift or at power, which the
functional bench does not; 107 and 20 change only power by construction of
the gating. Better tests come after release 1.2, while the bench and its
cases are held: a power-sensitive check or a scan-mode case in the bench
would catch 12 and 20, and one more caught drawn mutant meets the bar. The
item stands in tb/pending, row nprach_bank:mutants:all.
