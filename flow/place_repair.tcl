source [file join [file dirname [info script]] open.tcl]
open_stage 6_detail_place

set_max_fanout $settings(max_fanout) [current_design]

# A reset asserts at a clock edge, and its tree must then clear the flops in
# time for the registers behind them, so repair times the clear arcs too.
set ::sta_preset_clear_arcs_enabled 1
# rst_core_n clears rpt_valid through u_report_rst at any time, by design
set_false_path -from [get_ports rst_core_n] -to [get_ports rpt_valid]

# a buffer at every port that switches
buffer_ports -inputs -outputs
estimate_parasitics -placement

# electrical limits, then setup at both corners with the placement margin
repair_design -slew_margin $settings(slew_margin) -cap_margin $settings(cap_margin)
repair_timing -setup -setup_margin $tech(setup_margin,place)
# cells sized beyond what the margin needs give their power back; the margin
# stays, so the later stages see the same slack to lose (doc/flow.rst, Power)
repair_timing -recover_power 100 -setup_margin $tech(setup_margin,place)

# Hold waits for the tree: with ideal clocks the SRAM inputs miss by their own
# hold time, which the early macro clocks of the tree stage take back.

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
save_stage 7_place_repair
