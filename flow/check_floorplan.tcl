# holds a DEF (env DEF) and the flow's settings to the floorplan and scan targets of the plan;
# the floorplan's DEF is held to the starting utilization, a placed one to everything else
source [file join [file dirname [info script]] settings.tcl]
source [file join $::env(TECH_DIR) setup.tcl]
read_lef $tech(tech_lef)
read_lef $tech(cell_lef)
foreach lef $tech(macro_lefs) { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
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

# outline and keep-out
set side [expr {round([$die dx] * $settings(keepout_fraction))}]
set keep_left [expr {[$die xMax] - $side}]
set keep_bottom [expr {[$die yMax] - $side}]
set keep [list $keep_left $keep_bottom [$die xMax] [$die yMax]]
set ratio [expr {[$die dx] / double([$die dy])}]
if {abs($ratio - $settings(aspect)) > 0.01} { fail [format "outline %.3f wide to high" $ratio] } else { pass [format "outline %.0f x %.0f um" [um [$die dx]] [um [$die dy]]] }

set macros {}
set cells {}
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
    if {[$inst getPlacementStatus] eq "PLACED"} { incr placed }
}

# utilization over the core less the keep-out
set overlap [expr {max(0, [$core xMax] - $keep_left) * double(max(0, [$core yMax] - $keep_bottom))}]
set free [expr {([$core dx] * double([$core dy]) - $overlap) / ($dbu * $dbu)}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set utilization [expr {$used / $free}]
if {!$placed} {
    if {abs($utilization - $settings(utilization)) > 0.01} {
        fail [format "utilization at the start %.3f, planned %.2f" $utilization $settings(utilization)]
    } else {
        pass [format "utilization at the start %.3f" $utilization]
    }
    puts "check-floorplan: [expr {$failures ? "FAIL" : "PASS"}] (floorplan)"
    exit [expr {$failures ? 1 : 0}]
}
puts [format "info utilization after placement %.3f" $utilization]

# nothing of the block in the keep-out but its blockages
set inside 0
foreach inst [$block getInsts] { if {[overlaps [$inst getBBox] {*}$keep]} { incr inside } }
foreach row [$block getRows] { if {[overlaps [$row getBBox] {*}$keep]} { incr inside } }
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] { if {[overlaps $box {*}$keep]} { incr inside } }
    }
}

# routed wires: read the points of the DEF's routes, because the database's
# wire boxes are not reachable from Tcl; a route into the corner keep-out must
# have a point inside it, since the keep-out meets the die's edges
set def [open $::env(DEF)]
set in_nets 0
set last_x 0
set last_y 0
while {[gets $def line] >= 0} {
    if {[string match "NETS *" $line]} { set in_nets 1 ; continue }
    if {[string match "END NETS*" $line]} { break }
    if {!$in_nets || [string first "(" $line] < 0} continue
    # a star repeats the coordinate of the point before
    foreach {all x y} [regexp -all -inline {\(\s*(-?\d+|\*)\s+(-?\d+|\*)} $line] {
        if {$x ne "*"} { set last_x $x }
        if {$y ne "*"} { set last_y $y }
        if {$last_x > $keep_left && $last_y > $keep_bottom} { incr inside }
    }
}
close $def
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { if {[overlaps $box {*}$keep]} { incr inside } }
    }
}
if {$inside} { fail "$inside cells, rows, wires or pins in the keep-out" } else { pass "keep-out of [um $side] um empty" }

set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $keep_left && [$box yMin] <= $keep_bottom && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} { set covered 1 }
}
if {!$covered} { fail "no placement blockage over the keep-out" }
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $keep_left && [$box yMin] <= $keep_bottom && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} { fail "keep-out open on [$layer getName]" }
}

# pin sides
set pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        link_* { set wanted west }
        rpt_* { set wanted east }
        default { set wanted south }
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set edge none
        if {[$box xMin] <= [$die xMin]} { set edge west }
        if {[$box xMax] >= [$die xMax]} { set edge east }
        if {[$box yMin] <= [$die yMin]} { set edge south }
        if {[$box yMax] >= [$die yMax]} { set edge north }
        if {$edge ne $wanted} { fail "pin $name on the $edge edge, planned $wanted" }
        set centre [expr {$edge in {south north} ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
        dict set pins $name [list $edge $centre]
    }
}
pass "pin sides checked"

# buses in index order from the low coordinate up
proc bus_bits {bus} {
    set bits {}
    foreach name [dict keys $::pins "$bus\\\[*"] {
        regexp {\[(\d+)\]$} $name all bit
        lappend bits [list $bit $name]
    }
    lmap item [lsort -integer -index 0 $bits] { lindex $item 1 }
}
set disordered 0
foreach bus {rpt_data link_data link_tag scan_in scan_out} {
    set last ""
    foreach name [bus_bits $bus] {
        set position [lindex [dict get $pins $name] 1]
        if {$last ne "" && $position <= $last} {
            fail "bus $bus out of order at $name"
            incr disordered
            break
        }
        set last $position
    }
}

# groups that must be neighbours on their edge: no other pin between them
set ranked {}
dict for {name place} $pins { lappend ranked [list {*}$place $name] }
set rank {}
foreach item [lsort -index 0 [lsort -integer -index 1 $ranked]] {
    lassign $item edge position name
    dict set rank $name [list $edge [dict size $rank]]
}
proc together {group} {
    set places [lmap name $group { dict get $::rank $name }]
    set edges [lsort -unique [lmap place $places { lindex $place 0 }]]
    set ranks [lsort -integer [lmap place $places { lindex $place 1 }]]
    expr {[llength $edges] == 1 && [lindex $ranks end] - [lindex $ranks 0] == [llength $group] - 1}
}
set groups [list [concat rpt_valid rpt_ready [bus_bits rpt_data]] [concat [bus_bits link_data] [bus_bits link_tag]]]
for {set chain 0} {$chain < $settings(chains)} {incr chain} { lappend groups [list "scan_in\[$chain\]" "scan_out\[$chain\]"] }
foreach group $groups {
    if {![together $group]} {
        fail "pins [lindex $group 0] to [lindex $group end] not side by side"
        incr disordered
    }
}
if {!$disordered} { pass "buses in index order, stream and chain pins side by side" }

# macros: orientation, rows, gap and halos
set halo [expr {round($settings(halo) * $dbu)}]
set strips {}
foreach inst $macros {
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MX}} { fail "macro [$inst getName] in $orientation" }
    switch -glob [[$inst getMaster] getName] {
        *_512x64_* { lappend strips $inst }
        *_256x32_* {
            set box [$inst getBBox]
            if {$orientation ne "R0" || [$box xMax] > $keep_left || [$core yMax] - [$box yMax] > $halo} {
                fail "[$inst getName] is not on the north edge west of the keep-out, pins south"
            }
        }
    }
}
if {[llength $strips] != 4} {
    fail "[llength $strips] strips of 512x64"
} else {
    set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $strips]
    foreach inst [lrange $sorted 0 1] { if {[$inst getOrient] ne "MX"} { fail "bottom strip [$inst getName] not MX" } }
    foreach inst [lrange $sorted 2 3] { if {[$inst getOrient] ne "R0"} { fail "top strip [$inst getName] not R0" } }
    set columns [lsort -integer [lmap inst $strips { [$inst getBBox] xMin }]]
    set width [[[lindex $strips 0] getBBox] getDX]
    set gap [expr {[lindex $columns 2] - [lindex $columns 1] - $width}]
    if {$gap < 100 * $dbu} { fail "gap between the strip columns [um $gap] um" } else { pass "strip gap [um $gap] um" }
}
set crowded 0
foreach inst $macros {
    set box [$inst getBBox]
    set around [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
    foreach cell $cells { if {[overlaps [$cell getBBox] {*}$around]} { incr crowded } }
}
if {$crowded} { fail "$crowded cells inside macro halos" } else { pass "halos of $settings(halo) um clear" }

# layers: signals on Metal1 to Metal5, nothing on TopMetal2
lassign [split [join $settings(signal_layers) -] -] low high
if {[string range $low 0 4] ne "Metal" || [string range $high 0 4] ne "Metal" || [string index $high end] > 5} {
    fail "signal layers $low to $high"
}
set top_layers 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[string match *TopVia2* [[$box getBlockVia] getName]]} { incr top_layers }
            } elseif {[[$box getTechLayer] getName] eq "TopMetal2"} { incr top_layers }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal2"} { incr top_layers }
            if {[$bterm getSigType] ni {POWER GROUND} && [string match Top* $layer]} { fail "signal pin [$bterm getName] on $layer" }
        }
    }
}
if {$top_layers} { fail "$top_layers shapes on TopMetal2" } else { pass "nothing on TopMetal2" }

# clock of a flop, traced back through buffers and clock gates to a port
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set source [$driver getInst]
        set input [$source findITerm CLK]
        if {$input eq "NULL"} { set input [$source findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# the next scan input fed by a net, through buffers
proc next_in_chain {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] { if {[string match scan_out* [$bterm getName]]} { lappend found $bterm } }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} { lappend found $inst }
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} { lappend pending [[$inst findITerm X] getNet] }
            # the scan_mode gate in front of each scan output
            if {$master eq $::settings(scan_out_gate) && $pin eq "A"} { lappend pending [[$inst findITerm X] getNet] }
        }
    }
    return $found
}

# eight chains: 7 on clk_link alone, 0 to 6 on clk_core, balanced
# spare flip-flops (spare_*) wait for a fix with tied inputs, on no chain
set scan_flops 0
set spare_flops 0
foreach inst $cells {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} { incr spare_flops } else { incr scan_flops }
}
set lengths {}
set chained 0
for {set chain 0} {$chain < $settings(chains)} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "scan_in\[$chain\] drives nothing"; continue }
    set wanted [expr {$chain == $settings(link_chain) ? "clk_link" : "clk_core"}]
    set net [$port getNet]
    set length 0
    set last ""
    while 1 {
        set next [next_in_chain $net]
        if {[llength $next] != 1} { fail "chain $chain forks or breaks after $length flops"; break }
        set next [lindex $next 0]
        if {[string match scan_out* [$next getName]]} {
            if {[$next getName] ne "scan_out\[$chain\]"} { fail "chain $chain ends at [$next getName]" }
            break
        }
        set clock [clock_of $next]
        if {$clock ne $wanted} { fail "chain $chain holds [$next getName] on $clock" }
        set last $next
        set net [[$next findITerm Q] getNet]
        incr length
        if {$length > $scan_flops} { fail "chain $chain loops"; break }
    }
    if {$last ne "" && [regexp {[./]first(\\?\[|\$|$)} [$last getName]]} { fail "chain $chain ends on the synchronizer flop [$last getName]" }
    lappend lengths $length
    incr chained $length
    puts "info chain $chain: $length flops on $wanted"
}
set core_lengths [lrange $lengths 0 end-1]
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    fail "core chains unbalanced: $core_lengths"
}
if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan flops on chains ($spare_flops spare flops apart)"
} else {
    pass "$scan_flops scan flops on $settings(chains) chains, $spare_flops spare flops on none"
}

puts "check-floorplan: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
