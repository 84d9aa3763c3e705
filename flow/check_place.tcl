# a placed DEF (env DEF) against its functional constraints (env SDC), the macro rules and its supplies
source [file join [file dirname [info script]] settings.tcl]
source [file join $::env(TECH_DIR) setup.tcl]
read_lef $tech(tech_lef)
read_lef $tech(cell_lef)
foreach lef $tech(macro_lefs) { read_lef $lef }
foreach lib $tech(libs,slow) { read_liberty $lib }
read_def $::env(DEF)

set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

proc pass {text} { puts "ok   $text" }

proc um {value} { expr {$value / double($::dbu)} }

proc overlaps {box left bottom right top} {
    expr {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top}
}

# constraints: a query that finds nothing only warns, or says nothing when its
# pattern list is empty, so each query is watched while they are read
set empty_queries {}
set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $queries {
    rename $query watched_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [watched_QUERY {*}$args]
        if {![llength $found]} { lappend ::empty_queries "QUERY $args" }
        return $found
    }]
}
utl::teeStringBegin
set read_failed [catch {read_sdc $::env(SDC)} message]
set said [utl::teeStringEnd]
foreach query $queries {
    rename $query {}
    rename watched_$query $query
}
if {$read_failed} { fail "constraints stop at: $message" }
set unmatched 0
foreach line [split $said \n] {
    if {[regexp {^\[(WARNING|ERROR) } $line]} {
        fail "constraints: $line"
        incr unmatched
    }
}
foreach query $empty_queries {
    fail "constraints: $query finds nothing"
    incr unmatched
}
if {!$read_failed && !$unmatched} { pass "constraints read with no message, every query found something" }

# the constraints set variables of their own, so the layout's are taken after them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_box [$block getDieArea]
set core_box [$block getCoreArea]

# timing checks of the setup, each a list under a 'Warning: There are N ..' line
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -no_clock -multiple_clock -loops -generated_clocks
set report [utl::redirectStringEnd]
set kind ""
array set found {}
foreach line [split $report \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*?)\.?$} $line -> kind]} {
        set found($kind) {}
    } elseif {$kind ne "" && [string trim $line] ne ""} {
        lappend found($kind) [string trim $line]
    }
}

# Scan data inputs stay open until the chains are stitched after the first global
# placement, so an open SCD pin is not counted as an unconstrained endpoint there.
set open_scan_pins {}
foreach inst [$block getInsts] {
    set scan_pin [$inst findITerm SCD]
    if {$scan_pin ne "NULL" && [$scan_pin getNet] eq "NULL"} {
        dict set open_scan_pins "[string map {\\ {}} [$inst getName]]/SCD" 1
    }
}
set unstitched 0
set timing_misses 0
foreach kind [lsort [array names found]] {
    set items {}
    foreach item $found($kind) {
        if {[string match "unconstrained endpoint*" $kind] && [dict exists $open_scan_pins $item]} {
            incr unstitched
            continue
        }
        lappend items $item
    }
    if {[llength $items]} {
        fail "[llength $items] $kind: [join [lrange $items 0 9] {, }][expr {[llength $items] > 10 ? ", .." : ""}]"
        incr timing_misses
    }
}
if {$unstitched} { puts "info $unstitched open scan data inputs, not stitched yet" }
if {!$timing_misses} { pass "every endpoint constrained, every port timed" }

# macros: inside the core, apart, on the manufacturing grid, R0 or MX, out of the keep-out
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set side [expr {round([$die_box dx] * $settings(keepout_fraction))}]
set keep [list [expr {[$die_box xMax] - $side}] [expr {[$die_box yMax] - $side}] [$die_box xMax] [$die_box yMax]]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set bad_macros 0
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set misses {}
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { lappend misses "[$inst getPlacementStatus]" }
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        lappend misses "outside the core"
    }
    lassign [$inst getLocation] x y
    foreach value [list $x $y [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$value % $grid} { lappend misses "off the manufacturing grid"; break }
    }
    if {[$inst getOrient] ni {R0 MX}} { lappend misses "in [$inst getOrient]" }
    if {[overlaps $box {*}$keep]} { lappend misses "in the keep-out" }
    foreach other $macros {
        if {$other ne $inst && [overlaps $box [[$other getBBox] xMin] [[$other getBBox] yMin] [[$other getBBox] xMax] [[$other getBBox] yMax]]} {
            lappend misses "over [$other getName]"
        }
    }
    if {[llength $misses]} {
        fail "macro $name at [format "%.3f %.3f" [um $x] [um $y]]: [join $misses {, }]"
        incr bad_macros
    }
}
if {![llength $macros]} { fail "no macros" } elseif {!$bad_macros} { pass "[llength $macros] macros legal" }

# supplies: every supply pin of every instance on VDD or VSS, as the global connections left it
set open 0
set examples {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] eq $wanted} continue
        incr open
        if {[llength $examples] < 10} {
            lappend examples "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
        }
    }
}
if {$open} { fail "$open supply pins off VDD and VSS: [join $examples {, }]" } else { pass "every supply pin on VDD or VSS" }

# the grid: cells between rows (global placement) can't touch the rails yet, so
# there the grid alone is checked, and the pins by their connections above
set row_origins {}
foreach row [$block getRows] { dict set row_origins [lindex [$row getOrigin] 1] 1 }
set between 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![dict exists $row_origins [lindex [$inst getLocation] 1]]} { incr between }
}
set grid_options {}
if {$between} {
    puts "info $between cells between rows: the grid is checked without them"
    set grid_options -floorplanning
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
        fail "power grid of $net: $message"
    } else {
        pass "power grid of $net connected"
    }
}

puts "check-place: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
