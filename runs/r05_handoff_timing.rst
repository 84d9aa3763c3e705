Hand-off timing of run r05
==========================

Excerpts of build/handoff/timing/MODE_CORNER.rpt, written by flow/timing_reports.tcl
(``make handoff``, part of ``make signoff``) in the whole sign-off run r05 on commit
5bf5e73. Each report times the routed block at one corner, in a session of its
own, with the flow's extraction scaled to that corner. The release run r07 judged
this same build.

=====  ================  ==============  =============  ==================  ==================
Mode   Corner            Setup WNS (ns)  Hold WNS (ns)  clk_core (ns)       clk_link (ns)
=====  ================  ==============  =============  ==================  ==================
func   slow_1p08V_125C   0.796           0.239          0.760 to 1.941      0.837 to 0.971
func   typ_1p20V_25C     2.537           0.162          0.479 to 1.212      0.550 to 0.644
func   fast_1p32V_m40C   3.375           0.076          0.321 to 0.800      0.388 to 0.458
shift  slow_1p08V_125C   25.309          0.239          0.760 to 1.941      0.837 to 0.971
shift  fast_1p32V_m40C   27.759          0.048          0.321 to 0.800      0.388 to 0.458
=====  ================  ==============  =============  ==================  ==================

The clock columns give the network latency at the rising edge, from the
earliest to the latest clock pin. The earliest clk_core pins are the SRAM
clocks, which the clock tree stage takes early on purpose.

Worst setup path, func, slow::

    Startpoint: u_rpt/fifo_read_pointer[2]$_DFFE_PN0P_
    Endpoint: rpt_data[30] (output port clocked by clk_core)
    Path Group: clk_core
                                         5.656   data arrival time
                                         6.452   data required time
                                        -5.656   data arrival time
                                         0.796   slack (MET)

Worst hold path, func, fast::

    Startpoint: u_chan/u_hist1.wmask_q[31]$_DFFE_PP_
    Endpoint: u_chan/u_hist1.u_macro
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
                                         0.871   data arrival time
                                         0.795   data required time
                                        -0.871   data arrival time
                                         0.076   slack (MET)

Worst hold path, shift, fast::

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: u_ptr_link_rst.second$_DFF_PP0_
              (removal check against rising-edge clock clk_link)
    Path Group: asynchronous
                                         0.914   data arrival time
                                         0.866   data required time
                                        -0.914   data arrival time
                                         0.048   slack (MET)

