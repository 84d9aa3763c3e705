source [file join [file dirname [info script]] settings.tcl]
source [file join $::env(TECH_DIR) setup.tcl]
set top $settings(top)
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set corners $::env(VIEW_CORNERS)
set failures 0

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc verdict {ok message} {
    global failures
    if {$ok} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

# the flow's corner whose cell library is of this name
proc corner_key {name} {
    global tech
    foreach key $tech(corners) {
        if {[string match *_$name.lib [lindex $tech(libs,$key) 0]]} { return $key }
    }
    error "views: no cell library of corner $name"
}

proc differences {have want} {
    set missing [lmap name $want { if {$name in $have} continue; set name }]
    set extra [lmap name $have { if {$name in $want} continue; set name }]
    return "missing {[lrange $missing 0 5]}, extra {[lrange $extra 0 5]}"
}

# port bits of the top's RTL
set rtl [read_text [file join [file dirname [info script]] .. rtl $top.v]]
set header [string range $rtl 0 [string first ");" $rtl]]
set ports {}
foreach {match direction msb lsb name} [regexp -all -inline {(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)} $header] {
    if {$msb eq ""} {
        lappend ports $name
    } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { lappend ports "$name\[$bit\]" }
    }
}
set ports [lsort $ports]
set supplies {VDD VSS}
puts "views: $top has [llength $ports] signal ports and [llength $supplies] supplies"

# die and keep-out of the routed block
set def [open [file join $flow_dir final.def]]
set keepout {}
while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [lmap value [list $x0 $y0 $x1 $y1] { expr {$value / double($def_units)} }]
    }
    if {[regexp {^\s+- LAYER Metal1 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
        set keepout [lmap value [list $x0 $y0 $x1 $y1] { expr {$value / double($def_units)} }]
    }
    if {[string match "SPECIALNETS *" $line]} break
}
close $def

# abstract: size, pins and their edges, supplies, obstructions
read_lef $tech(tech_lef)
read_lef [file join $views_dir $top.lef]
set master [[ord::get_db] findMaster $top]
verdict [expr {$master ne "NULL"}] "lef: macro $top"
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
lassign $die die_x0 die_y0 die_x1 die_y1
verdict [expr {abs($width - ($die_x1 - $die_x0)) < 0.001 && abs($height - ($die_y1 - $die_y0)) < 0.001}] \
    "lef: size $width x $height um, die [expr {$die_x1 - $die_x0}] x [expr {$die_y1 - $die_y0}] um"

set signals {}
set off_edge {}
set off_layer {}
foreach term [$master getMTerms] {
    set name [$term getName]
    set supply [expr {[$term getSigType] in {POWER GROUND}}]
    if {!$supply} { lappend signals $name }
    set on_edge 0
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$supply && $layer ne "TopMetal1"} { lappend off_layer "$name $layer" }
            if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == [$master getWidth] || [$box yMax] == [$master getHeight]} {
                set on_edge 1
            }
        }
    }
    if {!$supply && !$on_edge} { lappend off_edge $name }
}
set signals [lsort $signals]
verdict [expr {$signals eq $ports}] "lef: [llength $signals] signal pins against [llength $ports] ports of the RTL, [differences $signals $ports]"
set lef_supplies [lsort [lmap term [$master getMTerms] { if {[$term getSigType] ni {POWER GROUND}} continue; $term getName }]]
verdict [expr {$lef_supplies eq $supplies}] "lef: supply pins $lef_supplies"
verdict [expr {[llength [$master getMTerms]] == [llength $ports] + [llength $supplies]}] "lef: [llength [$master getMTerms]] pins in all"
verdict [expr {$off_edge eq ""}] "lef: every signal pin on an edge of the block, off: {[lrange $off_edge 0 5]}"
verdict [expr {$off_layer eq ""}] "lef: supply pins on TopMetal1 only, off: {[lrange $off_layer 0 5]}"

set blocked {}
set in_keepout 0
foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
    if {$keepout ne ""} {
        lassign [lmap value $keepout { expr {round($value * $dbu)} }] k_x0 k_y0 k_x1 k_y1
        if {[$box xMax] > $k_x0 && [$box xMin] < $k_x1 && [$box yMax] > $k_y0 && [$box yMin] < $k_y1} { incr in_keepout }
    }
}
set blocked [lsort -unique $blocked]
set want_blocked [lsort {Metal1 Metal2 Metal3 Metal4 Metal5}]
verdict [expr {$blocked eq $want_blocked}] "lef: obstructions on $blocked"
verdict [expr {$keepout ne "" && $in_keepout == 0}] "lef: no obstruction in the keep-out {$keepout}"

# pin access: each signal pin open on its own layer by the spacing to a wide
# obstruction, out to the die edge, and nothing else open outside the keep-out
proc union_area {rects} {
    set xs [lsort -integer -unique [concat {*}[lmap rect $rects { list [lindex $rect 0] [lindex $rect 2] }]]]
    set area 0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set spans [lsort -integer -index 0 [lmap rect $rects {
            lassign $rect x0 y0 x1 y1
            if {$x0 > $left || $x1 < $right} continue
            list $y0 $y1
        }]]
        set covered 0
        set reached ""
        foreach span $spans {
            lassign $span y0 y1
            if {$reached eq "" || $y0 > $reached} {
                incr covered [expr {$y1 - $y0}]
                set reached $y1
            } elseif {$y1 > $reached} {
                incr covered [expr {$y1 - $reached}]
                set reached $y1
            }
        }
        incr area [expr {$covered * ($right - $left)}]
    }
    return $area
}

set lef_tech [[ord::get_db] getTech]
set grid [expr {[$lef_tech hasManufacturingGrid] ? [$lef_tech getManufacturingGrid] : 1}]
set master_width [$master getWidth]
set master_height [$master getHeight]
set wide [expr {max($master_width, $master_height)}]
set openings {}
set covered_pins {}
set pin_count 0
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    incr pin_count
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            set layer [$box getTechLayer]
            set run [expr {max([$box getDX], [$box getDY])}]
            set spacing [$layer getSpacing $wide $run]
            set spacing [$layer getSpacing $wide [expr {$run + $spacing}]]
            set spacing [expr {($spacing + $grid - 1) / $grid * $grid}]
            set opening [list [expr {max(0, [$box xMin] - $spacing)}] [expr {max(0, [$box yMin] - $spacing)}] \
                [expr {min($master_width, [$box xMax] + $spacing)}] [expr {min($master_height, [$box yMax] + $spacing)}]]
            dict lappend openings [$layer getName] $opening
            lassign $opening x0 y0 x1 y1
            foreach obstruction [$master getObstructions] {
                if {[[$obstruction getTechLayer] getName] ne [$layer getName]} continue
                if {[$obstruction xMax] > $x0 && [$obstruction xMin] < $x1 && [$obstruction yMax] > $y0 && [$obstruction yMin] < $y1} {
                    lappend covered_pins [$term getName]
                    break
                }
            }
        }
    }
}
set covered_pins [lsort -unique $covered_pins]
verdict [expr {$covered_pins eq ""}] \
    "lef: [llength $covered_pins] of $pin_count signal pins covered by an obstruction on their layer, or nearer than its spacing {[lrange $covered_pins 0 5]}"

set keepout_area 0
if {$keepout ne ""} {
    lassign [lmap value $keepout { expr {round($value * $dbu)} }] k_x0 k_y0 k_x1 k_y1
    set keepout_area [expr {($k_x1 - $k_x0) * ($k_y1 - $k_y0)}]
}
foreach layer $want_blocked {
    set rects [lmap box [$master getObstructions] {
        if {[[$box getTechLayer] getName] ne $layer} continue
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set open [expr {$master_width * $master_height - $keepout_area - [union_area $rects]}]
    set reach 0
    if {[dict exists $openings $layer]} { set reach [union_area [dict get $openings $layer]] }
    verdict [expr {$open <= $reach}] [format "lef %s: %.3f um2 open outside the keep-out, %.3f um2 of openings at %d pins" \
        $layer [expr {$open / double($dbu * $dbu)}] [expr {$reach / double($dbu * $dbu)}] \
        [expr {[dict exists $openings $layer] ? [llength [dict get $openings $layer]] : 0}]]
}

# timing views: each reads, has the ports, and is of its corner and mode
set modes $::env(VIEW_MODES)
set delays {}
foreach mode $modes {
    foreach corner $corners {
        set view [expr {$mode eq [lindex $modes 0] ? $corner : "${mode}_$corner"}]
        set path [file join $views_dir ${top}_$view.lib]
        if {[catch { read_liberty $path } message]} {
            verdict 0 "lib $view: read_liberty: $message"
            continue
        }
        verdict [expr {[get_lib_cells -quiet ${top}_$view/$top] ne ""}] "lib $view: read, cell $top in library ${top}_$view"
        set text [read_text $path]
        set pins [lsort [lmap {match name} [regexp -all -inline {\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $text] { set name }]]
        verdict [expr {$pins eq $ports}] "lib $view: [llength $pins] pins against [llength $ports] ports of the RTL, [differences $pins $ports]"
        set pg_pins [lsort [lmap {match name} [regexp -all -inline {pg_pin\s*\(\s*"?(\w+)"?\s*\)} $text] { set name }]]
        verdict [expr {$pg_pins eq $supplies}] "lib $view: supply pins $pg_pins"
        verdict [string match "/\* generated by flow/views.tcl from ${top}_$mode.sdc and ${top}_$corner.spef, mode $mode, corner $corner \*/*" $text] \
            "lib $view: generated from ${top}_$mode.sdc and ${top}_$corner.spef"

        # the voltage of the kit's cells at this corner
        set kit_voltage ""
        regexp {nom_voltage\s*:\s*([0-9.]+)} [read_text [lindex $tech(libs,[corner_key $corner]) 0]] -> kit_voltage
        set voltage ""
        regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
        verdict [expr {$kit_voltage ne "" && $voltage == $kit_voltage}] "lib $view: $voltage V, cells $kit_voltage V"
        dict set voltages $corner $voltage

        # leakage of the block
        set leakage ""
        regexp {\n    cell_leakage_power : ([0-9.eE+-]+);} $text -> leakage
        verdict [expr {$leakage ne "" && $leakage > 0}] "lib $view: cell leakage $leakage pW"
        dict set leakages $view $leakage

        # SRAM views at another temperature than the cells are named in the view
        set kit_temperature ""
        regexp {nom_temperature\s*:\s*(-?[0-9.]+)} [read_text [lindex $tech(libs,[corner_key $corner]) 0]] -> kit_temperature
        set unmarked {}
        foreach lib [lrange $tech(libs,[corner_key $corner]) 1 end] {
            regexp {nom_temperature\s*:\s*(-?[0-9.]+)} [read_text $lib] -> degrees
            if {$degrees == $kit_temperature} continue
            if {[string first "SRAM timing at $degrees C from [file tail $lib]" $text] < 0} { lappend unmarked [file tail $lib] }
        }
        verdict [expr {$unmarked eq ""}] "lib $view: SRAM views at other temperatures marked, unmarked: {$unmarked}"

        # reset pins: recovery and removal arcs only
        set reset_types {}
        foreach pair [regexp -all -indices -inline {\n    pin\("rst_[^"]+"\)} $text] {
            set at [lindex $pair 0]
            set body [string range $text $at [string first "\n    \}" $text $at+1]]
            foreach {match type} [regexp -all -inline {timing_type : (\w+);} $body] { lappend reset_types $type }
        }
        set reset_types [lsort -unique $reset_types]
        # the test modes hold the resets, so only the main mode's views need their arcs
        set needed [expr {$mode ne [lindex $modes 0] || "recovery_rising" in $reset_types}]
        verdict [expr {$needed && [lsearch -regexp $reset_types {^(setup|hold)_}] < 0}] \
            "lib $view: reset arcs $reset_types"

        if {$mode ne [lindex $modes 0]} continue
        # first clock-to-output value of each output, to order the corners
        dict set delays $corner {}
        set starts [lmap pair [regexp -all -indices -inline {\n    pin\(} $text] { lindex $pair 0 }]
        lappend starts [string length $text]
        foreach start [lrange $starts 0 end-1] end [lrange $starts 1 end] {
            set body [string range $text $start $end]
            if {[regexp {pin\("([^"]+)"\)} $body -> name] && [regexp {cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $body -> delay]} {
                dict set delays $corner $name $delay
            }
        }
    }
}

set ordered 0
set compared 0
if {[llength $corners] == 3 && [dict size $delays] == 3} {
    lassign $corners slow typ fast
    dict for {name slow_delay} [dict get $delays $slow] {
        if {![dict exists [dict get $delays $typ] $name] || ![dict exists [dict get $delays $fast] $name]} continue
        incr compared
        if {$slow_delay > [dict get $delays $typ $name] && [dict get $delays $typ $name] > [dict get $delays $fast $name]} { incr ordered }
    }
}
verdict [expr {$compared > 0 && $ordered == $compared}] "lib: $ordered of $compared first delays of outputs and clock trees slow over typ over fast"

# parasitics: one extraction of the routed DEF, its capacitance scaled by corner
set nominal [file join $views_dir ${top}_[lindex $corners 1].spef]
foreach corner $corners {
    set path [file join $views_dir ${top}_$corner.spef]
    set channel [open $path]
    set head [read $channel 4096]
    close $channel
    set unit ""
    regexp {\*C_UNIT ([0-9.]+) PF} $head -> unit
    set design ""
    regexp {\*DESIGN "([^"]+)"} $head -> design
    set scale 1.0
    set key [corner_key $corner]
    if {[dict exists $settings(rc_scale) $key]} { set scale [dict get $settings(rc_scale) $key] }
    set same_size [expr {abs([file size $path] - [file size $nominal]) < 16}]
    verdict [expr {$design eq $top && $unit ne "" && $unit == $scale && $same_size}] \
        "spef $corner: design $design, capacitance unit $unit pF, one extraction scaled by $scale"
    dict set scales $corner $scale
}

# copies: the layout, netlist and the constraints of each mode
proc same_file {copy original} {
    expr {[file exists $copy] && ![catch { exec cmp -s $copy $original }]}
}
foreach {copy original} [list $top.gds final.gds $top.v final.v] {
    verdict [same_file [file join $views_dir $copy] [file join $flow_dir $original]] "$copy: copy of $original"
}

# resolved constraints: generated, nothing sourced, every port budget against a clock pin
foreach mode $modes {
    set path [file join $views_dir ${top}_$mode.sdc]
    if {![file exists $path]} {
        verdict 0 "${top}_$mode.sdc: missing"
        continue
    }
    set text [read_text $path]
    verdict [string match "# generated by flow/handoff_sdc.tcl from constraints/$mode.sdc *" $text] \
        "${top}_$mode.sdc: generated from constraints/$mode.sdc"
    set sourced [regexp -all -line {^\s*source\s} $text]
    set delays_all [regexp -all -line {^set_(input|output)_delay } $text]
    set referenced [regexp -all -line {^set_(input|output)_delay .*-reference_pin \[get_pins \{[^\}]+\}\]} $text]
    verdict [expr {!$sourced && $delays_all > 0 && $referenced == $delays_all}] \
        "${top}_$mode.sdc: $sourced sourced files, $referenced of $delays_all port delays against a named clock pin"
}

if {$failures} {
    puts "views: FAIL, $failures checks failed"
    exit 1
}

# what each file is, for whoever takes the views
set lines [list "$top.gds  layout" \
    "$top.lef  abstract, $width x $height um, [llength [$master getMTerms]] pins, Metal1 to Metal5 blocked outside the keep-out and the pins' openings" \
    "$top.v  routed netlist"]
foreach mode $modes {
    foreach corner $corners {
        set view [expr {$mode eq [lindex $modes 0] ? $corner : "${mode}_$corner"}]
        lappend lines "${top}_$view.lib  timing in mode $mode at corner $corner, [dict get $voltages $corner] V, leakage [dict get $leakages $view] pW"
    }
}
foreach corner $corners {
    lappend lines "${top}_$corner.spef  parasitics at corner $corner: extracted with the kit's rules, capacitance scaled by [dict get $scales $corner]"
}
foreach mode $modes { lappend lines "${top}_$mode.sdc  constraints of mode $mode, port budgets resolved" }
set channel [open [file join $views_dir contents.txt] w]
puts $channel [join $lines \n]
close $channel
puts "views: PASS"
