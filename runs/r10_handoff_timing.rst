Hand-off timing of release 1.1, run r10
=======================================

Excerpts of build/handoff/timing/MODE_CORNER.rpt, written by
flow/timing_reports.tcl (``make handoff``, part of ``make signoff``) on the
build of release 1.1 (records r08 and r10). Each report times the routed DEF
in OpenROAD at one corner, in a session of its own, with the hand-off set's
SPEF of that corner and the mode's resolved hand-off constraints, and with the
kit's installed Liberty (revision 0.1.4). The sign-off times with its own
copies of the kit's Liberty (revision 0.1.3), which makes deep logic about 3%
faster: on the worst setup path the hand-off report gives +0.992 ns and the
sign-off +1.233 ns, and the same session with the sign-off's libraries gives
+1.234 ns (doc/flow.rst, section Timing figures).

=======  ================  ==============  =============  ==================  ==================
Mode     Corner            Setup WNS (ns)  Hold WNS (ns)  clk_core (ns)       clk_link (ns)
=======  ================  ==============  =============  ==================  ==================
func     slow_1p08V_125C   0.992           0.237          0.864 to 1.918      0.713 to 0.825
func     typ_1p20V_25C     3.177           0.159          0.575 to 1.250      0.478 to 0.559
func     fast_1p32V_m40C   3.773           0.084          0.412 to 0.879      0.344 to 0.408
shift    slow_1p08V_125C   26.797          0.237          0.864 to 1.918      0.713 to 0.825
shift    fast_1p32V_m40C   28.513          0.084          0.412 to 0.879      0.344 to 0.408
capture  slow_1p08V_125C   6.021           0.237          0.864 to 1.918      0.713 to 0.825
capture  fast_1p32V_m40C   7.669           0.084          0.412 to 0.879      0.344 to 0.408
=======  ================  ==============  =============  ==================  ==================

The clock columns give the network latency at the rising edge, from the
earliest to the latest clock pin. The earliest clk_core pins are the SRAM
clocks, which the clock tree stage takes early on purpose.

Worst setup path, func, slow::

    Startpoint: u_eng/twiddle_cos[10]$_DFF_PN0_
    Endpoint: u_eng/lanes[0].u_lane.product_high[29]$_DFF_P_
    Path Group: clk_core
                                         8.557   data arrival time
                                         9.548   data required time
                                        -8.557   data arrival time
                                         0.992   slack (MET)

Worst hold path, every mode, fast::

    Startpoint: u_hop/u_bank1.enable_q$_DFF_PN0_
    Endpoint: u_hop/u_bank1.u_macro
    Path Group: clk_core
                                         0.913   data arrival time
                                         0.829   data required time
                                        -0.913   data arrival time
                                         0.084   slack (MET)

Worst setup path, capture, slow, the link FIFO's crossing bound of 8.68 ns::

    Startpoint: u_lfifo/storage[5][32]$_DFFE_PP_
    Endpoint: u_lfifo/head_word[32]$_DFFE_PP_
    Path Group: path delay
                                         2.320   data arrival time
                                         8.342   data required time
                                        -2.320   data arrival time
                                         6.021   slack (MET)
