Hand-off timing of release 1.2, run r15
=======================================

Excerpts of build/handoff/timing/MODE_CORNER.rpt, written by
flow/timing_reports.tcl (``make handoff``, part of ``make signoff``) on the
release build of 1.2 (record r15). Each report times the routed DEF in
OpenROAD at one corner, in a session of its own, with the hand-off set's SPEF
of that corner and the mode's resolved hand-off constraints, and with the
kit's installed Liberty (revision 0.1.4). The sign-off times with its own
copies of the kit's Liberty (revision 0.1.3); its figures are in record r14
and the flow manual, section Timing figures.

=======  ================  ==============  =============  ==================  ==================  ==================
Mode     Corner            Setup WNS (ns)  Hold WNS (ns)  clk_core registers  clk_core SRAM       clk_link registers
                                                          (ns)                clock pins (ns)     (ns)
=======  ================  ==============  =============  ==================  ==================  ==================
func     slow_1p08V_125C   1.013           0.270          1.627 to 2.173      1.168 to 1.517      0.954 to 1.155
func     typ_1p20V_25C     3.196           0.163          1.023 to 1.398      0.752 to 0.988      0.629 to 0.775
func     fast_1p32V_m40C   3.834           0.096          0.677 to 0.968      0.521 to 0.684      0.446 to 0.549
shift    slow_1p08V_125C   27.042          0.270          1.627 to 2.173      1.168 to 1.517      0.954 to 1.155
shift    fast_1p32V_m40C   28.531          0.096          0.677 to 0.968      0.521 to 0.684      0.446 to 0.549
capture  slow_1p08V_125C   6.925           0.270          1.627 to 2.173      1.168 to 1.517      0.954 to 1.155
capture  fast_1p32V_m40C   8.042           0.094          0.677 to 0.968      0.521 to 0.684      0.446 to 0.549
=======  ================  ==============  =============  ==================  ==================  ==================

The clock columns give the clock arrival at the rising edge from the report's
section clock arrival: the earliest early arrival to the latest late arrival
at the flip-flops' clock pins (10,721 on clk_core, 331 on clk_link) and at
the eight SRAM clock pins, which the clock tree stage takes early on purpose.

Worst setup path, func, slow::

    Startpoint: u_eng/twiddle_sin[9]$_DFF_PN0_
    Endpoint: u_eng/lanes[0].u_lane.product_high[27]$_DFF_P_
    Path Group: clk_core
                                         8.864   data arrival time
                                         9.877   data required time
                                        -8.864   data arrival time
                                         1.013   slack (MET)

Worst hold path, func and shift, fast::

    Startpoint: u_chan/u_hist0.wmask_q[2]$_DFF_P_
    Endpoint: u_chan/u_hist0.u_macro
    Path Group: clk_core
                                         1.042   data arrival time
                                         0.946   data required time
                                        -1.042   data arrival time
                                         0.096   slack (MET)

Worst hold path, capture, fast::

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: u_chan/u_fft.u_butterfly.sum_q[3]$_DFF_P_
    Path Group: clk_core
                                         0.976   data arrival time
                                         0.882   data required time
                                        -0.976   data arrival time
                                         0.094   slack (MET)
