source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join $::env(TECH_DIR) setup.tcl]
set_thread_count $settings(threads)
set views_dir $::env(VIEWS_DIR)
set corner_name $::env(CORNER)
set analysis $::env(ANALYSIS)
set delay [dict get {setup max hold min} $analysis]

# one corner a session, as for the views
set corner ""
foreach key $tech(corners) {
    if {[string match *_$corner_name.lib [lindex $tech(libs,$key) 0]]} { set corner $key }
}
if {$corner eq ""} { error "reset timing: no cell library of corner $corner_name" }

read_lef $tech(tech_lef)
read_lef $tech(cell_lef)
foreach lef $tech(macro_lefs) { read_lef $lef }
foreach lib $tech(libs,$corner) { read_liberty $lib }
read_def $::env(DEF)
sta::set_path_divider |
read_spef [file join $views_dir $settings(top)_$corner_name.spef]
sta::set_path_divider /

# The hand-off constraints are read, not constraints/func.sdc, because their
# port budgets are resolved on this routed block and need no script of the sign-off.
read_sdc $::env(TIMING_SDC)
puts "corner $corner_name, $analysis, constraints [file tail $::env(TIMING_SDC)]"
set failures 0

# parasitics on every driver with a load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "reset timing: unparsed annotation report: $annotation"
}
set open 0
set loaded {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
        lappend loaded $name
    } else {
        incr open
    }
}
if {$open + [llength $loaded] != $unannotated} {
    error "reset timing: $unannotated unannotated drivers, [expr {$open + [llength $loaded]}] listed"
}
puts "parasitics: $open drivers without a load unannotated, [llength $loaded] with one, $partial in part"
if {[llength $loaded] || $partial} {
    puts "FAIL parasitics incomplete: [lrange $loaded 0 4]"
    incr failures
}

# An assertion path goes through a clear or preset pin and on through that
# flop's output, so paths that end at the pin (the release, timed as recovery
# and removal) are left out.
set async_pins [all_registers -async_pins]
set register_outputs [all_registers -output_pins]
set async_names {}
foreach pin $async_pins { dict set async_names [get_full_name $pin] 1 }

proc assertion_paths {from} {
    global delay async_pins register_outputs
    return [find_timing_paths -path_delay $delay -from $from -through $async_pins -through $register_outputs \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
}

proc worst {ends} {
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    return $worst
}

# OpenSTA leaves the clear and preset arcs out unless asked
set before [llength [assertion_paths [all_registers -clock_pins]]]
set sta_preset_clear_arcs_enabled 1
set after [llength [assertion_paths [all_registers -clock_pins]]]
puts "endpoints through clear and preset arcs from registers: $before with the arcs off, $after with them on"
if {![sta::preset_clr_arcs_enabled] || $before || !$after} {
    puts "FAIL the clear and preset arcs did not take effect"
    incr failures
}

# The reset inputs are the asynchronous crossing itself, bounded by its own
# set_max_delay, so paths from the input ports are counted and not judged.
set port_ends [assertion_paths [all_inputs]]
set port_worst [worst $port_ends]
puts -nonewline "not judged: [llength $port_ends] endpoints from input ports"
if {$port_worst ne ""} {
    puts -nonewline [format ", worst slack %s ns at %s" [sta::format_time [$port_worst slack] 3] \
        [get_full_name [[$port_worst path] pin]]]
}
puts ""

# registers of neither clock (the unused spares) launch no timed path
set unclocked [llength [all_registers -cells]]
foreach clock {clk_core clk_link} {
    incr unclocked -[llength [all_registers -cells -clock $clock]]
}
puts "registers on neither clock: $unclocked"

foreach clock {clk_core clk_link} {
    set clock_pins [all_registers -clock $clock -clock_pins]
    set ends [assertion_paths $clock_pins]
    set end [worst $ends]
    if {$end eq ""} {
        puts "FAIL $clock $analysis: no assertion path from its registers"
        incr failures
        continue
    }

    # start, clear pin and end of the worst path
    set clock_names {}
    foreach pin $clock_pins { dict set clock_names [get_full_name $pin] 1 }
    set start ""
    set clear ""
    foreach pin [[$end path] pins] {
        set name [get_full_name $pin]
        if {$clear eq "" && [dict exists $async_names $name]} { set clear $pin }
        if {$clear ne "" && [dict exists $clock_names $name]} { set start $pin; break }
    }
    set end_pin [[$end path] pin]
    set negative 0
    foreach path_end $ends {
        if {[$path_end slack] < 0} { incr negative }
    }
    set summary [format "%s %s: %d endpoints, %d negative, worst slack %s ns, from %s through %s to %s" $clock \
        $analysis [llength $ends] $negative [sta::format_time [$end slack] 3] [get_full_name $start] \
        [get_full_name $clear] [get_full_name $end_pin]]
    if {[$end slack] < 0} {
        puts "FAIL $summary"
        incr failures
    } else {
        puts $summary
    }
    report_checks -path_delay $delay -from $start -through $clear -to $end_pin -fields {input_pins} -digits 3
}

puts "reset timing $corner_name $analysis: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
