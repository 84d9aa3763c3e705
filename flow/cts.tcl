source [file join [file dirname [info script]] open.tcl]
open_stage 7_place_repair

set_max_fanout $settings(max_fanout) [current_design]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] clock_network.tcl]

report_clock_network "before the tree" [file join $flow_dir clock_gates_placed.rpt]

# A buffer on the first row above each clock pin drives the trunk, and the
# tree is built below it. The chip's driver then sees one buffer input and not
# the trunk, so the insertion delay hardly depends on its slew.
set port_buffer [[ord::get_db] findMaster $settings(clock_port_buffer)]
foreach clock {clk_core clk_link} {
    set port [$block findBTerm $clock]
    set pin [$port getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set row ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$box xMin] > $pin_x || [$box xMax] < $pin_x} continue
        if {$row eq "" || [$box yMin] < [[$row getBBox] yMin]} { set row $candidate }
    }
    if {$row eq ""} { error "cts: no row above the $clock pin" }
    set site_width [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x row_y
    set x [expr {$row_x + (($pin_x - [$port_buffer getWidth] / 2 - $row_x) / $site_width) * $site_width}]

    set buffer [odb::dbInst_create $block $port_buffer "${clock}_pin_buffer"]
    set trunk [odb::dbNet_create $block "${clock}_trunk"]
    $trunk setSigType CLOCK
    foreach iterm [[$port getNet] getITerms] {
        $iterm disconnect
        $iterm connect $trunk
    }
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm X] connect $trunk
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x $row_y
    $buffer setPlacementStatus FIRM
    puts [format "cts: %s buffered by %s at %.2f %.2f" $clock [$port_buffer getName] [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}]]
}

# the SRAM clock pins leave their net while the tree is built for the registers
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $settings(macro_clock_pin)]
    lappend macro_clocks $inst [$pin getNet]
    $pin disconnect
}

# buffers of drive 4 and 8 below the root, fanout at most 8 as the Liberty
# limit, and sharp enough edges at the registers behind every gate
estimate_parasitics -placement
clock_tree_synthesis -root_buf $settings(clock_root_buffer) -buf_list $settings(clock_tree_buffers) \
    -sink_clustering_size $settings(max_fanout) -max_skew $settings(clock_max_skew) \
    -max_slew $settings(clock_max_slew) -max_sink_slew $settings(clock_max_sink_slew)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc clock_arrival {pin} { get_property [get_pins $pin] arrival_max_rise }

# outputs of the tree's buffers below a clock net, with their arrival and load count
proc tree_taps {root} {
    global block tech
    set taps {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $tech(clock_buffers)} continue
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL" || [dict exists $taps [$output getName]]} continue
            lassign [$inst getLocation] x y
            dict set taps [$output getName] [list $x $y [clock_arrival [$inst getName]/X] [expr {[llength [$output getITerms]] - 1}]]
            lappend pending $output
        }
    }
    return $taps
}

# the tree net with fewer than the fanout limit of loads whose arrival, plus the
# wire to the pin, comes nearest to the aim
proc pick_tap {taps pin target wire_delay} {
    global settings dbu
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_cost 1e9
    dict for {net tap} $taps {
        lassign $tap x y arrival loads
        if {$loads >= $settings(max_fanout)} continue
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance > $settings(macro_clock_reach)} continue
        set cost [expr {abs($arrival + $distance * $wire_delay - $target)}]
        if {$cost < $best_cost} { set best $net; set best_cost $cost }
    }
    if {$best eq ""} { error "cts: no tree net within $settings(macro_clock_reach) um of [[$pin getInst] getName]" }
    return $best
}

proc hang {inst root net} {
    global block settings taps
    set pin [$inst findITerm $settings(macro_clock_pin)]
    if {[$pin getNet] ne "NULL"} {
        set old [[$pin getNet] getName]
        set entry [dict get $taps($root) $old]
        dict set taps($root) $old [lreplace $entry 3 3 [expr {[lindex $entry 3] - 1}]]
        $pin disconnect
    }
    $pin connect [$block findNet $net]
    set entry [dict get $taps($root) $net]
    dict set taps($root) $net [lreplace $entry 3 3 [expr {[lindex $entry 3] + 1}]]
}

# Each SRAM clock pin hangs on the tree net whose arrival is nearest to that of
# its request registers less the early offset. The address paths, which have
# setup time to spare, give it to the SRAM input hold (about 1 ns slow), and the
# read data leaves that much earlier. A second pick, made only when the first
# lands outside the tolerance, corrects the wire delay by what the first measured.
set aims {}
foreach {inst old_net} $macro_clocks {
    set root [$old_net getName]
    set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    set latencies {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
        foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock"] {
            set latency [get_property $clock_pin arrival_max_rise]
            if {abs($latency) < $settings(clock_max_latency)} { lappend latencies $latency }
        }
    }
    set target [expr {[mean $latencies] - $settings(macro_clock_early)}]
    if {![info exists taps($root)]} { set taps($root) [tree_taps $old_net] }
    set pin [$inst findITerm $settings(macro_clock_pin)]
    hang $inst $root [pick_tap $taps($root) $pin $target $settings(clock_wire_delay)]
    lappend aims $inst $root $target
    puts [format "cts: %s aims at %.3f ns, its request registers at %.3f ns" [$inst getName] $target [mean $latencies]]
}
estimate_parasitics -placement
foreach {inst root target} $aims {
    set pin [$inst findITerm $settings(macro_clock_pin)]
    set arrival [clock_arrival [$inst getName]/$settings(macro_clock_pin)]
    set net [[$pin getNet] getName]
    set tap_arrival [lindex [dict get $taps($root) $net] 2]
    if {abs($arrival - $target) < $settings(macro_clock_tolerance)} continue
    set box [$pin getBBox]
    lassign [dict get $taps($root) $net] x y
    set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
    set wire_delay [expr {max(0.0, $arrival - $tap_arrival) / max($distance, 1.0)}]
    hang $inst $root [pick_tap $taps($root) $pin $target $wire_delay]
}
estimate_parasitics -placement
foreach {inst root target} $aims {
    set pin [$inst findITerm $settings(macro_clock_pin)]
    puts [format "cts: %s on %s, clock at %.3f ns, aim %.3f ns" [$inst getName] [[$pin getNet] getName] \
        [clock_arrival [$inst getName]/$settings(macro_clock_pin)] $target]
}

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency

# A reset asserts at a clock edge, and its tree must then clear the flops in
# time for the registers behind them, so repair times the clear arcs too.
set ::sta_preset_clear_arcs_enabled 1
# rst_core_n clears rpt_valid through u_report_rst at any time, by design
set_false_path -from [get_ports rst_core_n] -to [get_ports rpt_valid]

# electrical limits, setup, then hold into every register and SRAM at both
# corners; the delay cells serve hold repair alone
repair_design -slew_margin $settings(slew_margin) -cap_margin $settings(cap_margin)
repair_timing -setup -setup_margin $tech(setup_margin,cts)
repair_timing -recover_power 100 -setup_margin $tech(setup_margin,cts)
unset_dont_use $tech(hold_cells)
repair_timing -hold -setup_margin $tech(setup_margin,cts) -hold_margin $tech(hold_margin)
set_dont_use $tech(hold_cells)

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew
report_clock_network "after the tree" [file join $flow_dir clock_tree.rpt]
save_stage 8_cts
