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
# signal layers blocked except where the chip reaches the pins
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

    # Each signal pin is left open on its own layer by the spacing that layer
    # asks between a wire and a wide obstruction, so that the chip's wire can
    # come in from the edge beside the obstruction.
    set openings [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                dict lappend openings [$layer getName] [pin_opening $layer $box $die]
            }
        }
    }

    set layers {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] eq "ROUTING"} { lappend layers [$layer getName] }
    }
    set first [lsearch $layers [lindex $settings(signal_layers) 0]]
    set last [lsearch $layers [lindex $settings(signal_layers) end]]
    set obstructions [list "  OBS"]
    foreach layer [lrange $layers $first $last] {
        set blocked $rects
        if {[dict exists $openings $layer]} {
            foreach opening [dict get $openings $layer] { set blocked [subtract_rect $blocked $opening] }
        }
        lappend obstructions "    LAYER $layer ;"
        foreach rect $blocked {
            lappend obstructions "     RECT  [join [lmap value $rect { expr {$value / double($dbu)} }]] ;"
        }
    }
    lappend obstructions "  END"

    set lines [split [read_text $path] \n]
    set start [lsearch -exact $lines "  OBS"]
    set end [lsearch -exact -start $start $lines "  END"]
    if {$start < 0 || $end < 0} { error "views: $path has no obstruction section" }
    write_text $path [join [lreplace $lines $start $end {*}$obstructions] \n]
    puts "views: [llength [concat {*}[dict values $openings]]] pin openings on [dict keys $openings]"
}

# A pin's shape grown by its layer's spacing to a wide obstruction, over a run
# as long as the pin and that spacing, and held inside the die. Values are
# rounded outward onto the manufacturing grid.
proc pin_opening {layer box die} {
    set tech [[ord::get_db] getTech]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set wide [expr {max([$die dx], [$die dy])}]
    set run [expr {max([$box getDX], [$box getDY])}]
    set spacing [$layer getSpacing $wide $run]
    set spacing [$layer getSpacing $wide [expr {$run + $spacing}]]
    set spacing [expr {($spacing + $grid - 1) / $grid * $grid}]
    return [list [expr {max([$die xMin], [$box xMin] - $spacing)}] [expr {max([$die yMin], [$box yMin] - $spacing)}] \
        [expr {min([$die xMax], [$box xMax] + $spacing)}] [expr {min([$die yMax], [$box yMax] + $spacing)}]]
}

# rectangles less one rectangle, as rectangles
proc subtract_rect {rects cut} {
    lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
    set pieces {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$cut_x0 >= $x1 || $cut_x1 <= $x0 || $cut_y0 >= $y1 || $cut_y1 <= $y0} {
            lappend pieces $rect
            continue
        }
        set middle_x0 [expr {max($x0, $cut_x0)}]
        set middle_x1 [expr {min($x1, $cut_x1)}]
        foreach piece [list [list $x0 $y0 $cut_x0 $y1] [list $cut_x1 $y0 $x1 $y1] \
            [list $middle_x0 $y0 $middle_x1 $cut_y0] [list $middle_x0 $cut_y1 $middle_x1 $y1]] {
            lassign $piece left bottom right top
            if {$right > $left && $top > $bottom} { lappend pieces $piece }
        }
    }
    return $pieces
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
