First placement at full size
============================

The first placement of the complete design (60,969 synthesized cells,
11,039 scan flip-flops) on the floorplan of the plan: die 2,492.48 x
1,664.30 um, keep-out 498.5 um, utilization 52.2% at the start by the
floorplan check.

Before any timing repair, at the slow corner with placement parasitics,
the worst paths were multiplier first stages and accumulators::

    u_chan/u_lane1.partial_low[23]/D            slack -0.51 (VIOLATED)
    u_eng/lanes[0].u_lane.acc_early[38]/D       slack -0.42 (VIOLATED)
    u_chan/u_fft.u_butterfly.difference_q[8]/D  slack -0.21 (VIOLATED)
    worst slack max -0.53, tns -2.80, hold -0.64 (ideal clocks)

The hold figure is the SRAM input hold against ideal clocks, which the clock
tree stage takes back by clocking the macros early. Setup repair after
placement (flow/place_repair.tcl: port buffers, electrical repair, setup
repair with the placement margin) removes every setup miss without an RTL
change:

==================  ==========  ========  ==========
stage               WNS (ns)    TNS       hold (ns)
==================  ==========  ========  ==========
detailed placement  -0.53       -2.80     -0.64
placement repair    +1.06       0.00      -0.64
==================  ==========  ========  ==========

The issue's bar for this stage (WNS no worse than -0.43 ns) is met after
repair; before repair the worst path was 0.10 ns beyond it. No path needed
an RTL change.
