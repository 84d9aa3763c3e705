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

# the flow's corner whose cell library is of this name
proc corner_key {name} {
    global tech
    foreach key $tech(corners) {
        if {[string match *_$name.lib [lindex $tech(libs,$key) 0]]} { return $key }
    }
    error "views: no cell library of corner $name"
}

proc lib_temperature {path} {
    if {![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} [read_text $path] -> degrees]} {
        error "views: $path has no nominal temperature"
    }
    return $degrees
}

# The sign-off's extraction: the kit's rules on the routed DEF, once at nominal,
# with the capacitance scaled by corner through the capacitance unit.
proc write_corner_parasitics {} {
    global settings views_dir
    read_def $::env(DEF)
    extract_parasitics -ext_model_file $settings(rcx_rules)
    set nominal [file join $views_dir $settings(top)_nominal.spef]
    write_spef $nominal
    set text [read_text $nominal]
    file delete $nominal

    # Names keep the slashes of the flattened hierarchy, so the divider is
    # another character and a flat database finds every net.
    if {![regsub {\*DIVIDER /} $text {*DIVIDER |} text]} { error "views: the extraction has no divider" }
    foreach name $::env(VIEW_CORNERS) {
        set scale 1.0
        if {[dict exists $settings(rc_scale) [corner_key $name]]} { set scale [dict get $settings(rc_scale) [corner_key $name]] }
        set corner_text $text
        if {![regsub {\*C_UNIT 1 PF} $corner_text "*C_UNIT $scale PF" corner_text]} {
            error "views: the extraction has no capacitance unit of 1 PF"
        }
        write_text [file join $views_dir $settings(top)_$name.spef] $corner_text
        puts "views: parasitics of $name, capacitance x $scale"
    }
}

# One corner and mode a session: with several corners loaded, every view would
# take the slow corner's clock-to-output. The main mode's views are named by
# corner alone, the others by mode and corner.
proc write_corner_view {view} {
    global settings tech flow_dir views_dir
    set modes $::env(VIEW_MODES)
    set mode [lindex $modes 0]
    set name $view
    foreach other [lrange $modes 1 end] {
        if {[string match ${other}_* $view]} {
            set mode $other
            set name [string range $view [string length $other]+1 end]
        }
    }
    set corner [corner_key $name]
    foreach lib $tech(libs,$corner) { read_liberty $lib }
    read_db [file join $flow_dir final.odb]
    set spef [file join $views_dir $settings(top)_$name.spef]
    read_spef $spef

    # The hand-off constraints less their driving cells, which would put the
    # clock port's driver into every arc: the chip provides the drivers.
    set sdc [file join $views_dir $settings(top)_$mode.sdc]
    set lines [split [read_text $sdc] \n]
    set model_sdc [file join $flow_dir views_${mode}_$name.sdc]
    write_text $model_sdc [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell }] \n]
    read_sdc $model_sdc
    read_spef $spef

    # every check that a reset input reaches must be on an asynchronous pin,
    # so that its arcs can be given as recovery and removal below
    set resets [get_ports -quiet rst_*]
    if {[llength $resets]} {
        with_output_to_variable paths {
            report_checks -from $resets -path_delay min_max -group_path_count 100000 -endpoint_path_count 1 -format short
        }
        set checks [regexp -all -inline {\((\w+) check against} $paths]
        set other [lsort -unique [lmap {match type} $checks { if {$type in {recovery removal}} continue; set type }]]
        if {$other ne ""} { error "views: the resets reach $other checks" }
    }

    with_output_to_variable power { report_power -digits 6 }
    if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $power -> leakage]} { error "views: no leakage in the power report" }

    set library $settings(top)_$view
    set path [file join $views_dir $library.lib]
    write_timing_model -library_name $library $path
    set text [read_text $path]

    # header and the SRAM views' temperatures
    set notes [list "generated by flow/views.tcl from [file tail $sdc] and [file tail $spef], mode $mode, corner $name"]
    set cells_temperature [lib_temperature [lindex $tech(libs,$corner) 0]]
    foreach lib [lrange $tech(libs,$corner) 1 end] {
        set degrees [lib_temperature $lib]
        if {$degrees != $cells_temperature} {
            lappend notes "SRAM timing at $degrees C from [file tail $lib], with the cells at $cells_temperature C: the kit has no SRAM view at $cells_temperature C"
        }
    }
    regsub {^/\*[^\n]*\*/\n} $text "" text
    set header [join [lmap note $notes { set note "/* $note */" }] \n]
    set text "$header\n$text"
    if {[llength $notes] > 1} {
        regsub {comment : "";} $text "comment : \"[join [lrange $notes 1 end] {; }]\";" text
    }

    # leakage of the whole block at this corner
    set picowatts [format %.1f [expr {$leakage * 1e12}]]
    if {![regsub {(\n    area : [^\n]*\n)} $text "\\1    cell_leakage_power : $picowatts;\n" text]} {
        error "views: $path has no cell area"
    }

    # The reset inputs reach only asynchronous clear pins, so their arcs are
    # recovery and removal, which the model writes as setup and hold.
    foreach port [get_ports -quiet rst_*] {
        set port_name [get_full_name $port]
        set at [string first "\n    pin(\"$port_name\")" $text]
        if {$at < 0} { error "views: $path has no pin $port_name" }
        set end [string first "\n    \}" $text $at+1]
        if {$end < 0} { error "views: the pin $port_name of $path has no end" }
        set body [string range $text $at $end-1]
        set body [string map {setup_rising recovery_rising hold_rising removal_rising setup_falling recovery_falling hold_falling removal_falling} $body]
        regsub {(pin\("[^"]+"\) \{)} $body "\\1\n      /* asynchronous reset: its arcs are recovery and removal */" body
        set text [string replace $text $at $end-1 $body]
    }
    write_text $path $text
    puts "views: $view, mode $mode from the $corner libraries, leakage $picowatts pW"
}

read_lef $tech(tech_lef)
read_lef $tech(cell_lef)
foreach lef $tech(macro_lefs) { read_lef $lef }

if {$::env(VIEW) eq "lef"} {
    read_db [file join $flow_dir final.odb]
    write_block_lef [file join $views_dir $settings(top).lef]
} elseif {$::env(VIEW) eq "spef"} {
    write_corner_parasitics
} else {
    write_corner_view $::env(VIEW)
}
