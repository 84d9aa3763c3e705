source [file join [file dirname [info script]] settings.tcl]
source [file join $::env(TECH_DIR) setup.tcl]
set_thread_count $settings(threads)
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# the abstract: pins on the edges, supplies on the top metal stripes, and the
# signal layers blocked
proc write_block_lef {path} {
    global settings
    write_abstract_lef -bloat_occupied_layers $path
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]

    # The keep-out of the chip's process monitor holds nothing of the block on
    # any layer, so the signal layers are blocked over the rest of the die only.
    # Above them the block has only its supply stripes, which are its pins.
    set keepout ""
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq [lindex $settings(signal_layers) 0]} { set keepout $box }
    }
    set rects [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    if {$keepout ne ""} {
        if {[$keepout xMax] != [$die xMax] || [$keepout yMax] != [$die yMax]} {
            error "views: the keep-out is not at the north-east corner"
        }
        set rects [list [list [$die xMin] [$die yMin] [$keepout xMin] [$die yMax]] \
            [list [$keepout xMin] [$die yMin] [$die xMax] [$keepout yMin]]]
    }

    set layers {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] eq "ROUTING"} { lappend layers [$layer getName] }
    }
    set first [lsearch $layers [lindex $settings(signal_layers) 0]]
    set last [lsearch $layers [lindex $settings(signal_layers) end]]
    set obstructions [list "  OBS"]
    foreach layer [lrange $layers $first $last] {
        lappend obstructions "    LAYER $layer ;"
        foreach rect $rects {
            lappend obstructions "     RECT  [join [lmap value $rect { expr {$value / double($dbu)} }]] ;"
        }
    }
    lappend obstructions "  END"

    set lines [split [read_text $path] \n]
    set start [lsearch -exact $lines "  OBS"]
    set end [lsearch -exact -start $start $lines "  END"]
    if {$start < 0 || $end < 0} { error "views: $path has no obstruction section" }
    write_text $path [join [lreplace $lines $start $end {*}$obstructions] \n]
}

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output. A view is named by its cell library's corner.
proc write_corner_view {name} {
    global settings tech flow_dir views_dir
    set corner ""
    foreach key $tech(corners) {
        if {[string match *_$name.lib [lindex $tech(libs,$key) 0]]} { set corner $key }
    }
    if {$corner eq ""} { error "views: no cell library of corner $name" }
    foreach lib $tech(libs,$corner) { read_liberty $lib }
    read_db [file join $flow_dir final.odb]

    # The flow's driving cells name the slow library, and the model would count
    # the clock port's driver into every arc: the view's constraints leave them out.
    set sdc [file join $flow_dir views_$corner.sdc]
    set lines [split [read_text [file join $flow_dir final.sdc]] \n]
    write_text $sdc [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell }] \n]
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # the flow's extraction, capacitance scaled by corner as the flow and the sign-off scale it
    set scale 1.0
    if {[dict exists $settings(rc_scale) $corner]} { set scale [dict get $settings(rc_scale) $corner] }
    set text [read_text [file join $flow_dir final.spef]]
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
        error "views: final.spef has no capacitance unit of 1 PF"
    }
    set spef [file join $views_dir $settings(top)_$name.spef]
    write_text $spef $text
    read_spef $spef

    write_timing_model -library_name $settings(top)_$name [file join $views_dir $settings(top)_$name.lib]
    puts "views: $name from the $corner libraries, capacitance x $scale"
}

read_lef $tech(tech_lef)
read_lef $tech(cell_lef)
foreach lef $tech(macro_lefs) { read_lef $lef }

if {$::env(VIEW) eq "lef"} {
    read_db [file join $flow_dir final.odb]
    write_block_lef [file join $views_dir $settings(top).lef]
} else {
    write_corner_view $::env(VIEW)
}
