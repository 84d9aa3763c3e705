source [file join [file dirname [info script]] open.tcl]
set ::clock_tree_built 1
open_stage 12_eco
set_propagated_clock [all_clocks]

# fill what the ECO left open, without decap cells
filler_placement $tech(fillers)
global_connect
check_placement -verbose
foreach net {VDD VSS} { check_power_grid -net $net }
check_antennas -report_file [file join $flow_dir final_antenna.rpt]

# The router leaves supply wires, fill and blockages out of its own count, so
# the finished layout is checked once more with them.
drt::check_drc -output_file [file join $flow_dir final_drc.rpt]

# Vias made from the technology LEF's generate rules are written as plain
# shapes, so that the DEF reads with any technology LEF of the kit, also one
# whose rules have other names.
proc write_fixed_vias {path} {
    set shapes {}
    foreach via [[ord::get_db_block] getVias] {
        if {![$via hasParams]} continue
        set rects {}
        foreach box [$via getBoxes] {
            lappend rects [format "+ RECT %s ( %d %d ) ( %d %d )" [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set shapes [$via getName] [join $rects " "]
    }
    write_def $path
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set vias [lsearch -regexp $lines {^VIAS }]
    set last [lsearch -regexp $lines {^END VIAS}]
    for {set index $vias} {$index < $last} {incr index} {
        if {[regexp {^\s*- (\S+) \+ VIARULE} [lindex $lines $index] -> name] && [dict exists $shapes $name]} {
            lset lines $index "    - $name [dict get $shapes $name] ;"
        }
    }
    set channel [open $path w]
    puts -nonewline $channel [join $lines \n]
    close $channel
}

# database and views for the sign-off and the hand-off
save_stage 13_final
write_fixed_vias [file join $flow_dir final.def]
write_db [file join $flow_dir final.odb]
write_verilog [file join $flow_dir final.v]
write_sdc [file join $flow_dir final.sdc]
extract_parasitics -ext_model_file $settings(rcx_rules)
write_spef [file join $flow_dir final.spef]
