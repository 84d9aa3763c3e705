set settings(top) nprach_bank
set settings(threads) 4

# technology
set settings(macros) {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
set settings(signal_layers) {Metal1 Metal5}
set settings(pin_layer_horizontal) Metal3
set settings(pin_layer_vertical) Metal2

# setup margins in ns, each over the WNS loss from its stage to extracted routed
# timing in the correlation table
set settings(setup_margin,place) 0.70
set settings(setup_margin,cts) 0.70
set settings(setup_margin,route) 0.15
set settings(hold_margin) 0.10

# floorplan
set settings(utilization) 0.53
# the outline of release 1.0, which 1.1 and 1.2 keep for the chip's drop-in:
# the search below must find this die from the RTL-freeze area, and the die
# stays at it when a revision's cells take less area
set settings(die) {2472.32 1649.18}
set settings(aspect) 1.5
set settings(keepout_fraction) 0.2
set settings(core_margin) 10.0
set settings(halo) 40.0
# placement lane between the history macros' pins and the filter-state macro
set settings(read_lane) 40.0
set settings(strip_gap) 110.0
# height of the channel between the strip rows in release 1.1, which fixes the
# top row of strips and with it the report pins (a whole number of rows)
set settings(channel) 464.94
set settings(pin_spread) 2.0
# room for the buffer at each clock pin
set settings(clock_pin_gap) 20.0

# power grid
set settings(rail_width) 0.44
set settings(metal5_width) 2.2
set settings(metal5_pitch) 50.0
set settings(topmetal1_width) 5.0
set settings(topmetal1_pitch) 100.0

# scan
set settings(chains) 8
set settings(link_chain) 7
set settings(scan_out_gate) sg13g2_and2_1
set settings(scan_out_buffer) sg13g2_buf_2

# placement
set settings(place_density) 0.62
set settings(max_fanout) 8

# layer rc at the nominal corner in ohm/um and fF/um, fitted to the extracted
# routed block (the correlation table)
set settings(layer_rc) {
    Metal1 0.696 0.105
    Metal2 0.437 0.129
    Metal3 0.441 0.158
    Metal4 0.434 0.142
    Metal5 0.440 0.126
}

# extraction with the kit's rules; capacitance scaled by corner as the sign-off does
set settings(rcx_rules) [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
set settings(rc_scale) {slow 1.12 fast 0.88}

# repair after placement and after the tree; margins in percent of each limit
set settings(slew_margin) 10
set settings(cap_margin) 10
set settings(shift_sdc) constraints/shift.sdc
set settings(capture_sdc) constraints/capture.sdc

# clock tree: SRAM clock pins about 0.5 ns ahead of their request registers
set settings(clock_root_buffer) sg13g2_buf_16
# Below the root the tree takes drive 4 and 8 alone: without sg13g2_buf_16 the
# tree of release 1.2 has 2,276 cells with 12.36 pF of inputs against 2,058
# and 12.84 pF, 0.25 mW less on the workload estimate at the shift-hold stage,
# with 0.21 ns of skew against 0.16 (record r13)
set settings(clock_tree_buffers) {sg13g2_buf_4 sg13g2_buf_8}
set settings(clock_port_buffer) sg13g2_buf_16
set settings(clock_max_skew) 0.25
set settings(clock_max_slew) 0.25
# at the register pins, slow corner: the sign-off holds them to 150 ps at the
# typical corner, which the slow corner's 0.25 ns leaves behind a gate that
# drives its registers without a buffer
set settings(clock_max_sink_slew) 0.20
set settings(clock_max_latency) 5.0
set settings(macro_clock_pin) A_CLK
set settings(macro_clock_early) 0.5
set settings(macro_clock_tolerance) 0.15
set settings(macro_clock_reach) 1000.0
# delay of a clock wire in ns/um, for the first pick of the tree net an SRAM hangs on
set settings(clock_wire_delay) 0.0003

# routing: signals on Metal1 to Metal5, with a share of each layer's tracks
# held back at global routing
set settings(route_layers) {Metal1 Metal5}
set settings(layer_adjustments) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set settings(antenna_diode) sg13g2_antennanp
set settings(antenna_margin) 10
set settings(route_iterations) 64

# ECO on the routed database
set settings(eco_hold_margin) 0.05
