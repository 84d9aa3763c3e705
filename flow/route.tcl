source [file join [file dirname [info script]] open.tcl]
set ::clock_tree_built 1
open_stage 9_shift_hold
set_propagated_clock [all_clocks]
set_max_fanout $settings(max_fanout) [current_design]

# signals on Metal1 to Metal5, with room kept on the crowded lower layers
set_routing_layers -signal [join $settings(route_layers) -] -clock [join $settings(route_layers) -]
foreach {layer adjustment} $settings(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [file join $flow_dir congestion.rpt]

# repair on the global routes, setup with the routing margin, then hold
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $settings(slew_margin) -cap_margin $settings(cap_margin)
repair_timing -setup -setup_margin $tech(setup_margin,route)
unset_dont_use $tech(hold_cells)
repair_timing -hold -setup_margin $tech(setup_margin,route) -hold_margin $tech(hold_margin)
set_dont_use $tech(hold_cells)
detailed_placement
global_route -end_incremental -congestion_report_file [file join $flow_dir congestion.rpt]

# antennas: diodes on the global routes
repair_antennas $settings(antenna_diode) -ratio_margin $settings(antenna_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
save_stage 10_global_route

# Fill cells go in before detailed routing, which then routes around them.
# Decap cells are left out because they break the kit's Metal1 spacing rule.
filler_placement $tech(fillers)
global_connect

detailed_route -output_drc [file join $flow_dir route_drc.rpt] \
    -bottom_routing_layer [lindex $settings(route_layers) 0] -top_routing_layer [lindex $settings(route_layers) end] \
    -droute_end_iter $settings(route_iterations)
check_antennas -report_file [file join $flow_dir antenna.rpt]
save_stage 11_route
