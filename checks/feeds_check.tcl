# holds the feed model (env FEEDS) to a layout (env DEF): every supply net has
# feed points, and each lands on a TopMetal1 stripe of its own net
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join $::env(TECH_DIR) setup.tcl]

if {![file readable $::env(FEEDS)]} {
    puts "FAIL no feed model $::env(FEEDS)"
    puts "feeds: FAIL"
    exit 1
}
set channel [open $::env(FEEDS)]
set text [read $channel]
close $channel

read_lef $tech(tech_lef)
read_lef $tech(cell_lef)
foreach lef $tech(macro_lefs) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# points of each net from the sources arrays of the power table
array set feeds {VDD {} VSS {}}
set current ""
set depth 0
foreach line [split $text \n] {
    if {[regexp {^\s*sources\.(\w+)\s*=(.*)$} $line -> current line]} { set depth 0 }
    if {$current eq ""} continue
    foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\]} $line] {
        lappend feeds($current) [list $layer $x $y]
    }
    incr depth [expr {[regexp -all {\[} $line] - [regexp -all {\]} $line]}]
    if {$depth <= 0} { set current "" }
}

foreach name {VDD VSS} {
    set points $feeds($name)
    if {![llength $points]} {
        puts "FAIL no feed points on $name"
        incr failures
        continue
    }

    # the net's TopMetal1 stripes
    set stripes {}
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
                    lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    set landed 0
    set missed 0
    foreach point $points {
        lassign $point layer x y
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        set on 0
        if {$layer eq "TopMetal1"} {
            foreach stripe $stripes {
                lassign $stripe left bottom right top
                if {$px >= $left && $px <= $right && $py >= $bottom && $py <= $top} { set on 1; break }
            }
        }
        if {$on} {
            incr landed
        } else {
            if {$missed < 4} { puts "FAIL feed point $layer $x $y is on no TopMetal1 stripe of $name" }
            incr missed
        }
    }
    puts "$name: $landed of [llength $points] feed points on [llength $stripes] TopMetal1 stripes"
    if {$missed || !$landed} { incr failures }
}

puts "feeds: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
