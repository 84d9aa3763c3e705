Mutants of run r05
==================

The sign-off's mutant check in the whole run r05 (commit 5bf5e73) caught 26
of 30 drawn mutants (86.7%, bar 85%) and 15 of 20 in control logic (75%, bar
70%). One drawn mutant was set aside by the check. The rows below are every
row of its mutants.csv that is not caught, as written (41 rows were caught)::

    number,draw,verdict,run,change
    1,all,survived,,rtl/timing_engine.v:249: u_eng.sum_valid is never reset
    7,all,survived,,rtl/carrier_shift.v:59: u_shift.mix_active is never reset
    8,all,survived,,"rtl/channelizer.v:34: u_chan.sample_index[3] stuck at 0 in 'sample_index[3:0] == 4'd15', in the logic of u_cfg.smp_ready (Yosys's $eq, pin A, bit 3 of 4)"
    10,all,set aside,,rtl/clock_gate.v:8: u_chan.u_fft.entry[0].u_gate.test_enable stuck at 0 at pin SCE of u_cfg.carrier[6].u_shadow_gate.u_cell
    27,all,survived,,"rtl/nprach_bank.v:29: rst_link_n stuck at 1 in 'rst_core_n | rst_link_n', in the logic of both_rst_n"
    95,control,survived,,"rtl/timing_engine.v:125: u_eng.fetch_more stuck at 1 in 'swap && fetch_more', in the logic of u_eng.fetch_batch"
    96,control,survived,,"rtl/channelizer.v:65: u_chan.take_sample inverted as the condition of 'if (take_sample) begin', in the logic of u_chan.staged_index"
    99,control,survived,,"rtl/timing_engine.v:102: u_eng.fetch_batch[3] stuck at 0 (Yosys's $aldff, pin Q, bit 3 of 6)"
    105,control,survived,,"rtl/cfg_regs.v:53: '~(aligned | is_mark)' inverted, in the logic of u_cfg.fifo_pop"
    106,control,survived,,rtl/timing_engine.v:375: u_eng.det_pending is never reset

Each survivor was built by hand in a copy of the RTL and run on the cases
named below:

=========  ==========================================  ===============================================
Mutant     What it changes                             Why no test reaches it
=========  ==========================================  ===============================================
1, 106     the register loads its input in reset       The reset synchronizer holds every core reset
           instead of being cleared                    over a clock edge, at which both inputs are 0.
                                                       Words identical on reset_core and reset_link.
7          one extra 16-cycle shifter pass after a     The pass writes only state words that the
           reset in a pass                             alignment frame rewrites before any read.
                                                       Words identical on reset_core and reset_link.
8, 105     smp_ready always 1; samples held or         The stall needs a third channelizer frame to
           dropped the other way while it is 0         close while one streams. At 15.36 Msps the
                                                       longest stream took 110 of the 120 cycles.
96         the alignment sample goes to a stale        Only after a link reset that leaves the count
           history slot                                off 0, and that slot is read only in the 12
                                                       frames after the mark. Two shifted copies of
                                                       reset_link reached it with identical words.
95, 99     one extra prefetch of three record words    The reads have no side effect. The workload
           at each carrier's last batch                case kept its 397,563-cycle latency and words.
27         link FIFO pointers never reset              Two-state runs recover through the flush after
                                                       reset. The four-state reset check now refuses
                                                       it (fault unreset_pointers); the sign-off's
                                                       mutant check does not run that check.
10         set aside by the sign-off                   the scan enable of a clock gate, which the
                                                       functional bench holds at 0
=========  ==========================================  ===============================================

A further mutant, built by hand, whose link FIFO read pointer and
synchronizers follow the core reset alone, fails reset_core (TIMING_OFFSET
burst before the core reset pulse).
