Sign-off on the routed layout
=============================

The sign-off command ran on the layout of the committed flow in three parts,
because the gate-level simulations take about 15 minutes a run (88 runs):

=====================  ===========================================  ===================
Run                    Checks                                       Verdict
=====================  ===========================================  ===================
full3                  every check but mutants and gatesim          27 passed, 5 N/A
mut2                   bench, mutants                               passed
gate2                  gatesim                                      22 of 22 passed
=====================  ===========================================  ===================

No single whole run has been made, so the block is not signed off. Two
earlier whole runs were stopped: the first had reached every timing, layout
and function check but gatesim, mutants and the decks, and failed crossings
(no [[crossing]] entries yet) and, after the scan outputs were gated, the
port-buffer item of electrical::

    FAIL  crossings  294 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_ptr_core_rst.second ...
    FAIL  electrical fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[0] ...

The crossing schemes (two-flop synchronizers, resets, the qualified FIFO
words) are now listed, and each scan output has its own buffer. Figures of
full3 (also in runs/signoff.csv)::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          (main rules, as at a release)
    PASS  lvs          12 of 12 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    figures: setup_slack_ns=0.851 hold_slack_ns=0.083 power_mw=62.07 ir_drop_pct=0.060
             placed_cells=72229 synth_cells=60961 utilisation_pct=52.1 clock_skew_ns=0.437
             bench_report_latency_cycles=397563 router_violations=0 drc_violations=0

==================================  ============  ==========
Figure                              Limit         Measured
==================================  ============  ==========
setup slack, slow, func (ns)        >= 0          +0.851
hold slack, fast, func (ns)         >= 0          +0.083
hold slack, fast, shift (ns)        >= 0          +0.083
static IR drop (% of supply)        3.0           0.060
report latency (core cycles)        460,800       397,563
wire on TopMetal1 and TopMetal2     0             0
==================================  ============  ==========

gate2 ran the bench's eleven runs on the synthesized and the final netlist,
from three random starts and from all ones (88 runs, 7,088 s on 9 cores)::

    PASS  gatesim      22 of 22 items passed, 7088 s

Its final netlist is that of the layout before the eight scan-output buffers
were added (commit ffbd525); the synthesized netlist is the same.

The deck ran without its extra rules, as a release does for a block over
10,000 cells; a run with them had no verdict after 70 minutes on one core.
The IR drop is taken at the feed points where the chip's TopMetal2 straps
(10 um every 200 um a net) cross the block's TopMetal1 stripes.
