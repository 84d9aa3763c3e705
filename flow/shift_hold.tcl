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
    foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }
    unset_dont_use $tech(hold_cells)
    repair_timing -hold -setup_margin $tech(setup_margin,cts) -hold_margin $tech(hold_margin)
    set_dont_use $tech(hold_cells)

    # The later stages repair under the functional constraints alone, which see
    # no hold on these paths and would take the new cells out again.
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    puts "$mode hold: $kept cells kept for hold in $mode mode"

    detailed_placement
    check_placement -verbose

    estimate_parasitics -placement
    report_worst_slack -max
    report_worst_slack -min
    save_stage 9_shift_hold
    set stage 9_shift_hold
}
