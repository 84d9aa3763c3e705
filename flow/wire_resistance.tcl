source [file join [file dirname [info script]] settings.tcl]
source [file join $::env(TECH_DIR) setup.tcl]
set_thread_count $settings(threads)
set views_dir $::env(VIEWS_DIR)
set report_dir $::env(REPORT_DIR)
set scale $::env(R_SCALE)
set endpoint_file [file join $report_dir endpoints.txt]
file mkdir $report_dir

# the slow corner only: its wires run at 125 C
set corner ""
foreach key $tech(corners) {
    if {[string match *_slow_1p08V_125C.lib [lindex $tech(libs,$key) 0]]} { set corner $key }
}
if {$corner eq ""} { error "wire resistance: no cell library of the slow corner" }

read_lef $tech(tech_lef)
read_lef $tech(cell_lef)
foreach lef $tech(macro_lefs) { read_lef $lef }
foreach lib $tech(libs,$corner) { read_liberty $lib }
read_def $::env(DEF)

# The extraction is at nominal resistance, so the hot copy scales its
# resistance unit and keeps every value as written.
set channel [open [file join $views_dir $settings(top)_slow_1p08V_125C.spef]]
set text [read $channel]
close $channel
if {![regsub {\*R_UNIT 1 OHM} $text "*R_UNIT $scale OHM" text]} { error "wire resistance: the extraction has no resistance unit of 1 OHM" }
set spef [file join $report_dir slow_r$scale.spef]
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
unset text
sta::set_path_divider |
read_spef $spef
sta::set_path_divider /
file delete $spef
read_sdc [file join $views_dir $settings(top)_func.sdc]

# the worst setup endpoints at nominal resistance, timed again with it scaled
puts "resistance x $scale, corner slow_1p08V_125C, mode func"
if {$scale == 1} {
    set endpoints {}
    foreach end [find_timing_paths -path_delay max -group_path_count 12 -endpoint_path_count 1 -sort_by_slack] {
        lappend endpoints [get_full_name [[$end path] pin]]
    }
    set channel [open $endpoint_file w]
    puts $channel [join $endpoints \n]
    close $channel
} else {
    set channel [open $endpoint_file]
    set endpoints [split [string trim [read $channel]] \n]
    close $channel
}
foreach endpoint $endpoints {
    set object [get_pins -quiet $endpoint]
    if {$object eq ""} { set object [get_ports -quiet $endpoint] }
    if {[llength $object] != 1} { error "wire resistance: $endpoint names [llength $object] pins" }
    set end [lindex [find_timing_paths -path_delay max -to $object] 0]
    if {$end eq ""} { error "wire resistance: no path to $endpoint" }
    puts [format "endpoint %-50s slack %s" $endpoint [sta::format_time [$end slack] 3]]
}
