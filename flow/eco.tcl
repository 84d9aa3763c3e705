source [file join [file dirname [info script]] open.tcl]
set ::clock_tree_built 1
open_stage 11_route
set_propagated_clock [all_clocks]
set_max_fanout $settings(max_fanout) [current_design]

# A reset asserts at a clock edge, and its tree must then clear the flops in
# time for the registers behind them, so repair times the clear arcs too.
set ::sta_preset_clear_arcs_enabled 1
# rst_core_n clears rpt_valid through u_report_rst at any time, by design
set_false_path -from [get_ports rst_core_n] -to [get_ports rpt_valid]

set_routing_layers -signal [join $settings(route_layers) -] -clock [join $settings(route_layers) -]
foreach {layer adjustment} $settings(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Extracted wires with the kit's rules, the slow corner at maximum and the fast
# at minimum capacitance, as the sign-off scales them.
proc read_extracted {} {
    global settings flow_dir
    extract_parasitics -ext_model_file $settings(rcx_rules)
    set nominal [file join $flow_dir eco_nominal.spef]
    write_spef $nominal
    set channel [open $nominal]
    set text [read $channel]
    close $channel
    foreach {corner scale} $settings(rc_scale) {
        set path [file join $flow_dir eco_$corner.spef]
        set channel [open $path w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $channel
        read_spef -corner $corner $path
    }
}

proc report_stage {title} {
    puts "eco: $title"
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_checks -path_delay max -digits 3
    report_checks -path_delay min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

read_extracted
report_stage "routed, extracted"

# the last setup, hold and electrical misses, repaired on the routed database;
# the limits here are the sign-off's own, without the margins of earlier stages
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
unset_dont_use $tech(hold_cells)
repair_timing -hold -hold_margin $settings(eco_hold_margin)
set_dont_use $tech(hold_cells)
detailed_placement
check_placement -verbose
global_route -end_incremental

filler_placement $tech(fillers)
global_connect
detailed_route -output_drc [file join $flow_dir eco_drc.rpt] \
    -bottom_routing_layer [lindex $settings(route_layers) 0] -top_routing_layer [lindex $settings(route_layers) end] \
    -droute_end_iter $settings(route_iterations)
check_antennas -report_file [file join $flow_dir eco_antenna.rpt]

read_extracted
report_stage "after the ECO, extracted"
save_stage 12_eco
