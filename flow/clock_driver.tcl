source [file join [file dirname [info script]] settings.tcl]
source [file join $::env(TECH_DIR) setup.tcl]
set_thread_count $settings(threads)
set views_dir $::env(VIEWS_DIR)
set corner_name $::env(CORNER)

# one corner a session, as for the views
set corner ""
foreach key $tech(corners) {
    if {[string match *_$corner_name.lib [lindex $tech(libs,$key) 0]]} { set corner $key }
}
if {$corner eq ""} { error "clock driver: no cell library of corner $corner_name" }

read_lef $tech(tech_lef)
read_lef $tech(cell_lef)
foreach lef $tech(macro_lefs) { read_lef $lef }
foreach lib $tech(libs,$corner) { read_liberty $lib }
read_def $::env(DEF)
sta::set_path_divider |
read_spef [file join $views_dir $settings(top)_$corner_name.spef]
sta::set_path_divider /

# the hand-off constraints without their driving cells, which are set below
set channel [open [file join $views_dir $settings(top)_func.sdc]]
set lines [split [read $channel] \n]
close $channel
set model_sdc [file join $::env(REPORT_DIR) clock_driver_$corner_name.sdc]
set channel [open $model_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell }] \n]
close $channel
read_sdc $model_sdc

set ports [get_ports {clk_core clk_link}]

# pin slew and the late arrivals of each clock at its registers, SRAMs apart
proc clock_state {label} {
    foreach clock {clk_core clk_link} {
        set late {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            if {[string match *u_macro/* [get_full_name $pin]]} continue
            lappend late [get_property $pin arrival_max_rise]
        }
        set slew [get_property [get_ports $clock] slew_max_rise]
        puts [format "%-14s %-9s pin slew %.3f ns, registers %.3f to %.3f ns (%d)" $label $clock $slew \
            [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [llength $late]]
    }
}

puts "corner $corner_name ($corner libraries), mode func, extracted parasitics of the routed block"
puts "\nideal slew at the clock pins"
foreach slew {0.05 0.5} {
    set_input_transition $slew $ports
    clock_state "slew $slew"
}

puts "\nchip drivers, 0.1 ns at their inputs"
foreach drive {1 2 4 8 16} {
    set_driving_cell -lib_cell sg13g2_buf_$drive -pin X -input_transition_rise 0.1 -input_transition_fall 0.1 $ports
    clock_state sg13g2_buf_$drive
}
