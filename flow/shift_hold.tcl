source [file join [file dirname [info script]] open.tcl]

# Hold under the scan shift and capture constraints, each in a session of its
# own: the functional constraints hold scan_en at 0 and cut the crossings and
# reset inputs from hold, shift holds scan_en at 1, and a second read_sdc would
# take none of that back.
set ::clock_tree_built 1
set stage 8_cts
foreach mode {shift capture} {
    if {$stage ne "8_cts"} {
        ord::clear
        source [file join [file dirname [info script]] open.tcl]
    }
    open_stage $stage 0
    read_sdc $settings(${mode}_sdc)
    set_propagated_clock [all_clocks]
    set_max_fanout $settings(max_fanout) [current_design]
    estimate_parasitics -placement

    set before {}
    foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
    unset_dont_use $tech(hold_cells)
    repair_timing -hold -setup_margin $tech(setup_margin,cts) -hold_margin $tech(hold_margin)
    set_dont_use $tech(hold_cells)

    # The later stages repair under the functional constraints alone, which see
    # no hold on these paths and would take the new or resized cells out again.
    set kept {}
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            incr added
        } elseif {[dict get $before $name] eq [[$inst getMaster] getName]} {
            continue
        }
        $inst setDoNotTouch 1
        lappend kept $inst
    }
    puts "$mode hold: $added cells added and [expr {[llength $kept] - $added}] resized for hold in $mode mode"

    detailed_placement
    check_placement -verbose

    estimate_parasitics -placement
    report_worst_slack -max
    report_worst_slack -min

    # each kept cell by the worst hold path through it
    set report [open [file join $flow_dir ${mode}_hold.rpt] w]
    puts $report "cell master endpoint clock slack"
    foreach inst $kept {
        set output [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
        set path [lindex [find_timing_paths -path_delay min -through $output] 0]
        if {$path eq ""} {
            set line "[$inst getName] [[$inst getMaster] getName] none - -"
        } else {
            set line [format "%s %s %s %s %s" [$inst getName] [[$inst getMaster] getName] \
                [get_full_name [$path pin]] [get_name [$path target_clk]] [sta::format_time [$path slack] 3]]
        }
        puts $report $line
        puts "$mode hold: $line"
    }
    close $report

    save_stage 9_shift_hold
    set stage 9_shift_hold
}
