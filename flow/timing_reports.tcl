source [file join [file dirname [info script]] settings.tcl]
source [file join $::env(TECH_DIR) setup.tcl]
set_thread_count $settings(threads)
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set ::view_mode $::env(MODE)
set ::view_corner $::env(CORNER)
set ::view_report [file join $::env(REPORT_DIR) ${::view_mode}_$::view_corner.rpt]
file mkdir $::env(REPORT_DIR)

# One corner a session, so that clock latencies and views mix no corners. The
# routed DEF is timed in OpenROAD's own timer, as the sign-off times it: the layout
# tool's timer took the output budgets' reference clock 0.14 ns earlier.
set ::view_key ""
foreach key $tech(corners) {
    if {[string match *_$::view_corner.lib [lindex $tech(libs,$key) 0]]} { set ::view_key $key }
}
if {$::view_key eq ""} { error "timing reports: no cell library of corner $::view_corner" }

read_lef $tech(tech_lef)
read_lef $tech(cell_lef)
foreach lef $tech(macro_lefs) { read_lef $lef }
foreach lib $tech(libs,$::view_key) { read_liberty $lib }
read_def $::env(DEF)
set spef [file join $views_dir $settings(top)_$::view_corner.spef]
sta::set_path_divider |
read_spef $spef
sta::set_path_divider /

# the hand-off constraints, whose port budgets count from named clock pins
read_sdc [file join $views_dir $settings(top)_$::view_mode.sdc]

# summary, clock arrival at the registers, then the worst paths
set channel [open $::view_report w]
puts $channel "mode $::view_mode, corner $::view_corner ($::view_key libraries), extracted parasitics of the routed block"
puts $channel "constraints [file tail [file join $views_dir $settings(top)_$::view_mode.sdc]], parasitics [file tail $spef]"
close $channel

sta::redirect_file_append_begin $::view_report
puts "\nsummary"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
puts "\nclock latency at the registers"
report_clock_latency -digits 3
puts "\nclock arrival at the rising edge, early to late, by kind of clock pin"
foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
    set flops {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {![string match *u_macro/* [get_full_name $pin]]} { lappend flops $pin }
    }
    set srams {}
    foreach pin [get_pins -hierarchical *u_macro/A_CLK] {
        set names [lmap object [get_property $pin clocks] { get_name $object }]
        if {$clock in $names} { lappend srams $pin }
    }
    foreach {kind pins} [list registers $flops "SRAM clock pins" $srams] {
        if {![llength $pins]} continue
        set early {}
        set late {}
        foreach pin $pins {
            lappend early [get_property $pin arrival_min_rise]
            lappend late [get_property $pin arrival_max_rise]
        }
        puts [format "%s %s: %d pins, %.3f to %.3f ns" $clock $kind [llength $pins] \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
}
puts "\nslew, capacitance and fanout limits"
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "\nworst setup paths"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
puts "\nworst hold paths"
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
sta::redirect_file_end
