# the clock network from the clock ports: tree cells, clock gates with the
# sinks of each, and the sinks of the roots
proc clock_network {} {
    global block tech
    set tree_cells [concat $tech(clock_buffers) $tech(clock_inverters)]
    set tree {}
    set gates {}
    foreach clock {clk_core clk_link} {
        set pending [list [list [[$block findBTerm $clock] getNet] $clock]]
        while {[llength $pending]} {
            lassign [lindex $pending 0] net owner
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {$master in $tree_cells} {
                    dict set tree [$inst getName] $master
                    set next $owner
                } elseif {$master in $tech(clock_gates)} {
                    if {[[$iterm getMTerm] getName] ne "CLK"} continue
                    dict set gates [$inst getName] {}
                    set next [$inst getName]
                } else {
                    if {$owner ni {clk_core clk_link}} { dict lappend gates $owner $inst }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] $next]
                    }
                }
            }
        }
    }
    dict create tree $tree gates $gates
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# tree cells by type with their input capacitance, and each clock gate's
# distance to the centroid of the registers it drives
proc report_clock_network {title path} {
    global block dbu
    set network [clock_network]
    set report [open $path w]
    puts $report "clock network $title"
    puts $report ""
    puts $report "cell count input_capacitance_pf"
    set counts {}
    dict for {name master} [dict get $network tree] { dict incr counts $master }
    set total_count 0
    set total_cap 0.0
    foreach master [lsort [dict keys $counts]] {
        set count [dict get $counts $master]
        set pin [lindex [get_lib_pins -of_objects [lindex [get_lib_cells $master] 0] -filter "direction == input"] 0]
        set cap [expr {$count * [get_property $pin capacitance]}]
        puts $report [format "%s %d %.4f" $master $count $cap]
        incr total_count $count
        set total_cap [expr {$total_cap + $cap}]
    }
    puts $report [format "total %d %.4f" $total_count $total_cap]
    puts $report ""
    puts $report "gate registers distance_um spread_um"
    set distances {}
    dict for {gate sinks} [dict get $network gates] {
        if {![llength $sinks]} {
            puts $report "$gate 0 - -"
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $sinks {
            lassign [center $sink] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set centroid_x [expr {$sum_x / [llength $sinks]}]
        set centroid_y [expr {$sum_y / [llength $sinks]}]
        set spread 0.0
        foreach sink $sinks {
            lassign [center $sink] x y
            set spread [expr {$spread + abs($x - $centroid_x) + abs($y - $centroid_y)}]
        }
        set spread [expr {$spread / [llength $sinks] / $dbu}]
        lassign [center [$block findInst $gate]] x y
        set distance [expr {(abs($x - $centroid_x) + abs($y - $centroid_y)) / $dbu}]
        lappend distances $distance
        puts $report [format "%s %d %.1f %.1f" $gate [llength $sinks] $distance $spread]
    }
    close $report
    set distances [lsort -real $distances]
    puts [format "cts: %s, %d tree cells, %.4f pF of inputs, %d clock gates %.1f um from their registers' centroids at the median, %.1f um at most" \
        $title $total_count $total_cap [llength $distances] [lindex $distances [expr {[llength $distances] / 2}]] \
        [lindex $distances end]]
}
