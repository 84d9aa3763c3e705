Chip driver and 125 C wires on the build of release 1.2, run r18
================================================================

Two measurements that the integration notes and the flow manual had from
older builds were made again on release 1.2's build (the fresh clone whose
stages were built at 5c755d7), with scripts that are now committed:
``make clock-driver`` (flow/clock_driver.tcl) and ``make wire-resistance``
(flow/wire_resistance.tcl). Both time the routed block in OpenROAD with the
hand-off constraints and the extracted SPEF, one corner a session.

Before they ran, every stage of that build was run again from synthesis on,
because the stamps then hashed the build folder's path with the inputs and
the call named the folder by another path. The Makefile now leaves the
folder's path out of the stamp, and a second call through a symbolic link to
the same folder found every stage unchanged. The rerun gave a final DEF
identical byte for byte to the one in the release's hand-off set, and a slow
SPEF that differs only in its date line.

Chip driver
-----------

Late register arrivals, flip-flops only (10,721 on clk_core, 331 on
clk_link), with the driver given 0.1 ns at its input, from
build/flow/clock_driver/slow_1p08V_125C.log::

    slew 0.05      clk_core  pin slew 0.050 ns, registers 1.826 to 2.171 ns (10721)
    slew 0.5       clk_core  pin slew 0.500 ns, registers 1.996 to 2.341 ns (10721)
    sg13g2_buf_1   clk_core  pin slew 0.136 ns, registers 1.967 to 2.312 ns (10721)
    sg13g2_buf_4   clk_core  pin slew 0.058 ns, registers 1.856 to 2.201 ns (10721)
    sg13g2_buf_16  clk_core  pin slew 0.032 ns, registers 1.821 to 2.166 ns (10721)
    sg13g2_buf_1   clk_link  pin slew 0.137 ns, registers 1.214 to 1.294 ns (331)
    sg13g2_buf_16  clk_link  pin slew 0.032 ns, registers 1.067 to 1.148 ns (331)

================================  ===========  ===========  ===========
Figure                            1.1          1.2 (r18)    Change
================================  ===========  ===========  ===========
clk_core arrivals, sg13g2_buf_1   1.697-2.056  1.967-2.312  +0.27/+0.26
clk_core arrivals, sg13g2_buf_16  1.550-1.909  1.821-2.166  +0.27/+0.26
spread over the five drivers      0.147        0.146        0.00
pin slew 0.05 to 0.5 ns, slow     +0.170       +0.170       0.000
pin slew 0.05 to 0.5 ns, fast     +0.090       +0.090       0.000
================================  ===========  ===========  ===========

The pin slews are those of 1.1, since the pin buffers and trunks did not
change. The whole table is in the integration notes, section Clocks.

Wires at 125 C
--------------

The slow corner with its SPEF's resistance unit scaled by 1.353 (the kit's
0.00353 per kelvin over 100 K), against the same endpoints at nominal
resistance, from build/flow/wire_resistance/r1.log and r1.353.log:

=============================================  =========  =========  ======
Endpoint                                       Nominal R  R x 1.353  Change
=============================================  =========  =========  ======
u_eng/lanes[0].u_lane.product_high[27]         1.013      0.998      -0.015
u_hop/u_bank1.rdata_q[55]                      1.085      1.076      -0.009
u_ptr_core_rst.first (recovery)                2.066      1.972      -0.094
u_core_rst.first (recovery)                    2.632      2.556      -0.076
u_link/valid_q (clk_link)                      6.100      6.085      -0.015
=============================================  =========  =========  ======

The nominal worst slack equals the hand-off report's (+1.013 ns, the
engine lane's product). Of the 48 endpoints timed (the worst twelve of each
path group), data paths lose at most 0.015 ns and reset recovery checks at
most 0.094 ns. Only these endpoints were timed hot; the sign-off's slack
stays at nominal resistance.
