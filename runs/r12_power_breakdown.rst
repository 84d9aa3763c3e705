r12: workload power of release 1.1 by unit and class
====================================================

What was run
------------

``make power-breakdown SIGNOFF_RUN=<folder of run r10>``: flow/power_netlist.tcl
writes the connectivity of the sign-off's layout database, and
flow/power_breakdown.py adds up the sign-off's own instance table
(power/instances.tsv: internal, switching and leakage power of every instance
on the workload) by unit and class, and reads the clock gates' and SRAMs' use
from the per-pin activity that the sign-off took from the workload's
gate-level run (activity/activity.tcl). Nothing is estimated: every figure is
a sum of the sign-off's numbers. The whole output is r12_breakdown_1.1.rst.

The script stops on a missing file, an instance of the power table that the
connectivity lacks, a flip-flop whose clock is outside the clock network, or a
line of the activity file that it can't read. With line 5 of the activity file
replaced by ``set "::so::activity(u_x.Y)" {garbled}`` it stopped with
``power_breakdown: .../activity.tcl:5: unread line`` (exit 1).

Results
-------

Total 62.057 mW, as the sign-off's power figure (internal 48.56, switching
13.48, leakage 0.02 mW).

===============  ==========  ==========  ===========  =============  =====  =======  ======
unit             flip-flops  clock tree  clock gates  combinational  SRAMs  leakage  total
===============  ==========  ==========  ===========  =============  =====  =======  ======
link and FIFO    1.011       0.579       0.000        0.209          0.000  0.001    1.799
settings         1.631       0.864       0.028        0.014          0.000  0.002    2.539
channelizer      13.668      3.181       0.120        6.992          6.343  0.006    30.309
carrier shifter  2.557       0.928       0.020        0.778          0.316  0.002    4.601
hop extractor    11.222      4.590       0.002        0.234          0.015  0.006    16.069
timing engine    1.889       0.661       0.003        0.445          0.000  0.002    3.000
report           2.819       0.917       0.000        0.000          0.000  0.001    3.737
top              0.000       0.000       0.000        0.002          0.000  0.000    0.002
total            34.797      11.721      0.172        8.673          6.675  0.019    62.057
===============  ==========  ==========  ===========  =============  =====  =======  ======

Cells at the top level (clock buffers, repair buffers) count in the unit whose
cells most of their loads are; the clock tree is every buffer and inverter
between a clock port and the clock pins, gates excluded.

Clock gating: 6,111 of 11,039 flip-flops (55.4%) are behind one of the 78
gates; 4,597 take clk_core and 331 clk_link without a gate. The flip-flops'
clock pins run at 55.7% of the free clock on the mean. By gate:

- u_chan/u_mac_gate: 484 flip-flops, open 93.0% of the cycles, 3.26 mW;
- u_chan/u_fft.u_fft_gate: 558, open 78.0%, 3.65 mW;
- u_shift/u_datapath_gate: 318, 29.7%, 0.70 mW;
- u_eng/lanes[0].u_lane.u_gate: 791, 18.4%, 0.87 mW;
- u_shift/u_ring_gate 6.6%, u_hop/u_jobs.u_dft.u_gate 5.6%, the 32 FFT
  entries 5.0%, the 16 branch pairs and 8 capture gates 0.8% each, the 16
  settings gates below 0.01%.

SRAMs (share of the run's time with the pin high):

=====================  ======  ====  =====  ========
instance               enable  read  write  power mW
=====================  ======  ====  =====  ========
u_chan/u_coef          79.7    79.7  0.0    1.93
u_chan/u_hist0, hist1  86.3    79.7  6.6    2.21 each
u_hop/u_bank0 to 3     0.9     0.7   0.2    0.004 each
u_shift/u_state        19.9    13.3  6.6    0.32
=====================  ======  ====  =====  ========

Every SRAM is enabled only for a read or a write (enable = read + write).

Registers on the free clock: 4,928 bits in 490 groups take 21.9 mW; 4,659
bits (20.2 mW) change their output in fewer than 10% of the cycles. The
largest groups: the hop banks' wdata_q, wmask_q and rdata_q (64 bits each,
0.26 to 0.28 mW, changing in 0.1 to 0.4% of cycles), u_hop/u_mux.job_data and
u_hop/u_jobs.job_wdata (0.31 mW each, 0.07%), u_shift/u_state.wdata_q and
rdata_q (0.27 to 0.29 mW, 7.8 and 6.6%), the history and coefficient read
registers (0.23 to 0.25 mW, 35 to 38%), the report FIFO words and slots
(0.15 mW a word, never changing on this workload) and the hop sums queue
(0.15 mW a word, 0.02%). By unit: hop extractor 2,550 bits (11.0 mW), report
588 (2.8), channelizer 549 (3.1), link FIFO 347 (0.9), settings 331 (1.6),
carrier shifter 305 (1.3), timing engine 215 (1.0).

Decision
--------

The recovery of release 1.2 lies in the free-clock registers and the clock
tree that feeds them: gating the 4,659 rarely changing bits can save up to
about 20 mW of flip-flop power and part of the tree. The budget by unit is in
the plan, section Power; each RTL change cites its row of this record.
