source [file join [file dirname [info script]] open.tcl]

# Spare groups on a regular grid over the free core, one percent of the
# synthesized cells. With DEF set, the routed layout is checked against the same
# grid and the table of spares is written; otherwise the groups are added to the
# stitched database.
set spare_share 0.01
set spare_group {
    nand2 sg13g2_nand2_2 nand2 sg13g2_nand2_2
    nor2 sg13g2_nor2_2 nor2 sg13g2_nor2_2
    and2 sg13g2_and2_2
    inv sg13g2_inv_2 inv sg13g2_inv_2
    buf sg13g2_buf_2
    mux2 sg13g2_mux2_2
    flop sg13g2_sdfrbpq_1
}
# inputs held high; every other input is held low
set spare_high {RESET_B}
# the tie nets stay within the fanout limit
set tie_fanout $settings(max_fanout)

proc synthesized_cells {} {
    set channel [open $::env(NETLIST)]
    set count 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*sg13g2_\w+\s+\S+\s*\(} $line]} { incr count }
    }
    close $channel
    return $count
}

proc overlaps {box left bottom right top} {
    expr {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top}
}

# the row under a spot and whether a group of this width fits there, clear of
# macros and placement blockages
proc free_row {x y width} {
    global block blocked
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax]} continue
        if {$x < [$box xMin] || $x + $width > [$box xMax]} { return "" }
        set bottom [$box yMin]
        set top [$box yMax]
        foreach area $blocked {
            if {[overlaps $area $x $bottom [expr {$x + $width}] $top]} { return "" }
        }
        return $row
    }
    return ""
}

# grid spots, row by row from the south-west, at a pitch in dbu
proc grid_spots {pitch width} {
    global block
    set core [$block getCoreArea]
    set spots {}
    set line 0
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
        set column 0
        for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
            set row [free_row $x $y $width]
            if {$row ne ""} { lappend spots [format "r%02dc%02d" $line $column] $x $row }
            incr column
        }
        incr line
    }
    return $spots
}

if {[info exists ::env(DEF)]} {
    read_def $::env(DEF)
} else {
    open_stage 5_scan_stitch
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set blocked {}
foreach blockage [$block getBlockages] { lappend blocked [$blockage getBBox] }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend blocked [$inst getBBox] }
}

# group width with its tie cells, plus a site on each side
set group_width 0
foreach {kind master_name} $spare_group {
    set master [$db findMaster $master_name]
    set group_width [expr {$group_width + [$master getWidth]}]
}
set tie_low [$db findMaster [lindex $tech(tie_low) 0]]
set tie_high [$db findMaster [lindex $tech(tie_high) 0]]
set group_width [expr {$group_width + 4 * [$tie_low getWidth]}]

# the largest pitch that gives enough groups
set synthesized [synthesized_cells]
set groups [expr {int(ceil($spare_share * $synthesized / ([llength $spare_group] / 2)))}]
set core [$block getCoreArea]
set low [expr {$group_width * 2}]
set high [expr {max([$core dx], [$core dy])}]
while {$high - $low > $dbu} {
    set pitch [expr {($low + $high) / 2}]
    if {[llength [grid_spots $pitch $group_width]] / 3 >= $groups} { set low $pitch } else { set high $pitch }
}
set pitch $low
set spots [grid_spots $pitch $group_width]
puts [format "spare cells: %d synthesized cells, %d groups of %d on a %.1f um grid" \
    $synthesized [expr {[llength $spots] / 3}] [expr {[llength $spare_group] / 2}] [expr {$pitch / double($dbu)}]]

# names of a group's cells
proc group_cells {spot} {
    global spare_group
    set cells {}
    set count {}
    foreach {kind master} $spare_group {
        dict incr count $kind
        lappend cells "spare_${spot}_${kind}_[expr {[dict get $count $kind] - 1}]" $master
    }
    return $cells
}

if {![info exists ::env(DEF)]} {
    # Tie cells serve the gates and the flop apart: the gates and their ties
    # are dont_touch, the flop and its ties are not, because the tree builder
    # stops at a dont_touch register.
    proc tie {spot level index} {
        global block db tech tie_low tie_high
        set master [expr {$level ? $tie_high : $tie_low}]
        set pin [expr {$level ? [lindex $tech(tie_high) 1] : [lindex $tech(tie_low) 1]}]
        set name "spare_${spot}_tie[expr {$level ? "hi" : "lo"}]_$index"
        set inst [odb::dbInst_create $block $master $name]
        # the net takes its own name: a netlist may not give a wire and a cell one name
        set net [odb::dbNet_create $block "${name}_y"]
        [$inst findITerm $pin] connect $net
        return [list $inst $net]
    }

    set created 0
    foreach {spot x row} $spots {
        set site_width [[$row getSite] getWidth]
        lassign [$row getOrigin] row_x row_y
        set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
        set placed {}
        set held {}
        set low_loads $tie_fanout
        set index 0
        foreach {name master_name} [group_cells $spot] {
            set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
            set flop [string match *_flop_* $name]
            if {$flop} {
                lassign [tie $spot 0 $index] flop_low flop_low_net
                incr index
                lassign [tie $spot 1 $index] flop_high flop_high_net
                incr index
                lappend placed $flop_low $flop_high
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$flop} {
                    $iterm connect [expr {$pin in $spare_high ? $flop_high_net : $flop_low_net}]
                    continue
                }
                if {$low_loads >= $tie_fanout} {
                    lassign [tie $spot 0 $index] tie_inst tie_net
                    incr index
                    lappend held $tie_inst $tie_net
                    lappend placed $tie_inst
                    set low_loads 0
                }
                $iterm connect $tie_net
                incr low_loads
            }
            if {!$flop} { lappend held $inst }
            lappend placed $inst
            incr created
        }

        foreach object $held { $object setDoNotTouch 1 }

        # side by side from the grid spot; detailed placement makes them legal
        foreach inst $placed {
            $inst setOrient [$row getOrient]
            $inst setLocation $x $row_y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [[$inst getMaster] getWidth]}]
        }
    }

    global_connect
    puts "spare cells: $created spares added"
    save_stage 5_scan_stitch
    exit
}

# the routed layout: every spare in place, its inputs on tie cells of the right
# level, its outputs open
set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

set table [open [file join $flow_dir spare_cells.rst] w]
puts $table "Spare cells of the routed layout, generated by flow/spare_cells.tcl from [file tail $::env(DEF)]."
puts $table ""
puts $table "======================================== ================== ========== =========="
puts $table "instance                                 cell               x (um)     y (um)"
puts $table "======================================== ================== ========== =========="
set checked 0
set by_master {}
foreach {spot x row} $spots {
    foreach {name master_name} [group_cells $spot] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "$name missing"
            continue
        }
        if {[[$inst getMaster] getName] ne $master_name} {
            fail "$name is [[$inst getMaster] getName], not $master_name"
        }
        if {![$inst isPlaced]} { fail "$name not placed" }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    fail "$name $pin drives a load"
                }
                continue
            }
            set want [expr {$pin in $spare_high ? [lindex $tech(tie_high) 0] : [lindex $tech(tie_low) 0]}]
            set driver ""
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { set driver [[[$other getInst] getMaster] getName] }
                }
            }
            if {$driver eq ""} {
                fail "$name $pin floating"
            } elseif {$driver ne $want} {
                fail "$name $pin driven by $driver, not $want"
            }
        }
        lassign [$inst getLocation] left bottom
        puts $table [format "%-40s %-18s %10.2f %10.2f" $name $master_name [expr {$left / double($dbu)}] \
            [expr {$bottom / double($dbu)}]]
        dict incr by_master $master_name
        incr checked
    }
}
puts $table "======================================== ================== ========== =========="
close $table

set total 0
dict for {master count} $by_master {
    puts "spare cells: $count $master"
    incr total $count
}
if {$total == 0} { fail "no spare cells" }
if {$failures} {
    puts "spare cells: FAIL, $failures faults in $checked spares"
    exit 1
}
puts "spare cells: pass, $checked spares in place with tied inputs and open outputs"
