First synthesis at full size
============================

Synthesis of the complete RTL at the slow corner (8.68 ns, registers kept,
clock gates kept, the eight units kept apart for the count).

The first attempt stopped with the synthesis tool's exit code 2. The
functional constraints found the link FIFO's storage words through the fan-in
of the core-side head register, which does not exist before mapping, so the
storage exception matched nothing and was dropped::

    SDC-002 constraints/func.sdc:99: set_max_delay: -from names nothing, so the command is dropped
    the clock of 8.68 ns is missed by 1.17 ns ... latest path from u_lfifo/storage[0][22] to u_lfifo/head_word[22]

The constraints now pick the storage registers of the link FIFO by name
(u_lfifo/storage*), which holds before and after mapping. The second run met
the estimate:

    60969 cells, 11039 of them registers; the clock of 8.68 ns is met with 0.15 ns to spare
    latest path u_hop/u_jobs.u_dft.operand_a[2] to u_hop/u_jobs.u_dft.ir_low[23]

Count by unit (runs/cell_counts.rst, made by the synthesis step):

=========  =======  =========  ============
unit       cells    registers  area (um2)
=========  =======  =========  ============
top             91          8          1069
u_cfg         3753       1355         87023
u_chan       19251       3639        337440
u_eng         9815       1006        134324
u_hop        18045       3054        297948
u_lfifo       1481        347         28405
u_link          36         35          1724
u_rpt         2751        588         48812
u_shift       5777       1007         96645
total        61000      11039       1033390
=========  =======  =========  ============

The count is 1.9 times the requirement's 32,000 at one engine lane, so
ENGINE_LANES stays at 1 (two lanes add about 8,200 cells) and the planned size
is corrected in the plan (section Size and lane count). It lies under the
locked ceiling of 64,000 cells.
