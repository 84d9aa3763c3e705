source [file join [file dirname [info script]] settings.tcl]
source [file join $::env(TECH_DIR) setup.tcl]
set_thread_count $settings(threads)
set report_file $::env(REPORT)

# typical corner, cells and SRAMs
read_lef $tech(tech_lef)
read_lef $tech(cell_lef)
foreach lef $tech(macro_lefs) { read_lef $lef }
foreach lib $tech(libs,typ) { read_liberty $lib }
read_def $::env(DEF)
read_sdc $::env(SDC)
set block [ord::get_db_block]

# parasitics: extracted if given, else estimated from placement with the flow's layer rc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
    read_spef $::env(SPEF)
    sta::set_path_divider /
    set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
    foreach {layer resistance capacitance} $settings(layer_rc) {
        set_layer_rc -layer $layer -resistance [expr {$resistance * 1e-3}] -capacitance [expr {$capacitance * 1e-3}]
        set rc($layer) [list [expr {$resistance * 1e-3}] [expr {$capacitance * 1e-3}]]
    }
    set_wire_rc -signal -h_resistance [lindex $rc(Metal3) 0] -h_capacitance [lindex $rc(Metal3) 1] \
        -v_resistance [lindex $rc(Metal2) 0] -v_capacitance [lindex $rc(Metal2) 1]
    set_wire_rc -clock -h_resistance [lindex $rc(Metal5) 0] -h_capacitance [lindex $rc(Metal5) 1] \
        -v_resistance [lindex $rc(Metal4) 0] -v_capacitance [lindex $rc(Metal4) 1]
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# cell kinds
proc is_flop {master} { string match sg13g2_*df* $master }
proc is_macro {master} { string match RM_* $master }
proc is_gate {master} { expr {$master eq "sg13g2_slgcp_1"} }
proc is_repeater {master} { regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master }
proc master_of {inst} { [$inst getMaster] getName }
proc name_of {inst} { string map {\\ {}} [$inst getName] }
proc getdef {dictionary args} {
    if {[dict exists $dictionary {*}$args]} { return [dict get $dictionary {*}$args] }
    return 0.0
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# clock network from the ports through repeaters and gates; each net keeps the
# gate above it, so that the gated subtrees can take their gate's activity
set clock_trees {}
set clock_cells [dict create]
set frontier {}
foreach port {clk_core clk_link} {
    lappend frontier [list [[$block findBTerm $port] getNet] "" 0 $port]
}
while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item net gate inverted root
    dict set clock_nets([$net getName]) gate $gate
    dict set clock_nets([$net getName]) inverted $inverted
    dict set clock_nets([$net getName]) root $root
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [master_of $inst]
        if {[is_repeater $master]} {
            dict set clock_cells [name_of $inst] tree
            set next [output_net $inst]
            set flip [string match *inv* $master]
            if {$next ne "NULL"} { lappend frontier [list $next $gate [expr {$inverted ^ $flip}] $root] }
        } elseif {[is_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            dict set clock_cells [name_of $inst] gate
            set next [output_net $inst]
            if {$next ne "NULL"} { lappend frontier [list $next [name_of $inst] 0 $root] }
        }
    }
}

# a clock tree exists when most sinks hang below a repeater
set sinks 0
set direct 0
foreach inst [$block getInsts] {
    set master [master_of $inst]
    if {![is_flop $master] && ![is_macro $master]} continue
    set pin [expr {[is_flop $master] ? "CLK" : $settings(macro_clock_pin)}]
    set net [[$inst findITerm $pin] getNet]
    incr sinks
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [is_gate [master_of [$driver getInst]]]} { incr direct }
}
set tree_built [expr {$direct < $sinks / 2}]
if {$tree_built} {
    set_propagated_clock [all_clocks]
} else {
    # Without a tree every sink sits on one unbuffered net. The clocks stay
    # ideal with the mean sink slew of release 1.1's built tree, so that the
    # sinks' internal power is not taken from the slew of that net.
    set clock_slew 0.10
    set_clock_transition $clock_slew [all_clocks]
}

# workload activity recorded on the RTL: duration, then name, transitions, time high
set channel [open $::env(ACTIVITY)]
lassign [split [gets $channel] \t] key duration
if {$key ne "duration" || ![string is double -strict $duration] || $duration <= 0} {
    error "power estimate: $::env(ACTIVITY) has no duration line"
}
set bits [dict create]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 3} { error "power estimate: unread activity line: $line" }
    dict set bits [lindex $fields 0] [lrange $fields 1 2]
}
close $channel

# densities per ns, the command unit of time
proc activity_of {name} {
    global bits duration
    lassign [dict get $bits $name] toggles high
    list [expr {$toggles / ($duration * 1e9)}] [expr {min(1.0, $high / $duration)}]
}

set sta_of [dict create]
foreach sta_inst [sta::network_leaf_instances] {
    dict set sta_of [name_of [sta::sta_to_db_inst $sta_inst]] $sta_inst
}

proc sta_pin {inst pin} {
    global sta_of
    [dict get $sta_of [name_of $inst]] find_pin $pin
}

# every annotated output is also a seed of the propagation below
set seeds [dict create]
proc annotate {inst pin activity} {
    global seeds
    set_power_activity -pins [sta_pin $inst $pin] -density [lindex $activity 0] -duty [lindex $activity 1]
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set seeds [[$iterm getNet] getName] $activity }
}

# input ports
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk_core clk_link}} continue
    if {![dict exists $bits $name]} { error "power estimate: no activity for the port $name" }
    lassign [activity_of $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
    dict set seeds [[[$block findBTerm $name] getNet] getName] [list $density $duty]
}

# flip-flops: the netlist names a register bit by its RTL path and a cell suffix
set matched 0
set unmatched {}
set flops 0
foreach inst [$block getInsts] {
    if {![is_flop [master_of $inst]]} continue
    incr flops
    regsub {\$_[A-Z0-9_]+_.*$} [name_of $inst] {} register
    set register [string map {/ .} $register]
    if {[dict exists $bits $register]} {
        annotate $inst Q [activity_of $register]
        incr matched
    } else {
        lappend unmatched [name_of $inst]
        # an unmatched register toggles in one cycle of ten, an arbitrary figure
        annotate $inst Q [list [expr {0.1 / [get_property [get_clocks clk_core] period]}] 0.5]
    }
}

# a register set that misses more than this belongs to another RTL
set share [expr {100.0 * [llength $unmatched] / max(1, $flops)}]
if {$share > 1.0} {
    foreach name [lrange $unmatched 0 49] { puts "unmatched $name" }
    puts "FAIL [llength $unmatched] of $flops flip-flops ([format %.2f $share]%) have no register in the activity"
    exit 1
}

# SRAM outputs from the wrappers' read data
foreach inst [$block getInsts] {
    if {![is_macro [master_of $inst]]} continue
    regsub {\.u_macro$} [name_of $inst] {} wrapper
    set wrapper [string map {/ .} $wrapper]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^A_DOUT\[(\d+)\]$} $pin -> bit] || [$iterm getNet] eq "NULL"} continue
        if {![dict exists $bits $wrapper.dout\[$bit\]]} { error "power estimate: no activity for $wrapper.dout\[$bit\]" }
        annotate $inst $pin [activity_of $wrapper.dout\[$bit\]]
    }
}

# gated subtrees: every pin below a gate takes the gated clock's activity
set gates 0
foreach net_name [array names clock_nets] {
    set gate [dict get $clock_nets($net_name) gate]
    if {$gate eq ""} continue
    regsub {\.u_cell$} $gate {} wrapper
    set wrapper [string map {/ .} $wrapper]
    if {![dict exists $bits $wrapper.gclk]} { error "power estimate: no activity for the gated clock $wrapper.gclk" }
    lassign [activity_of $wrapper.gclk] density duty
    if {[dict get $clock_nets($net_name) inverted]} { set duty [expr {1.0 - $duty}] }
    set net [$block findNet $net_name]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] || [name_of $inst] eq $gate || [dict exists $clock_cells [name_of $inst]]} {
            annotate $inst [[$iterm getMTerm] getName] [list $density $duty]
        }
    }
}
foreach gate [dict keys $clock_cells] {
    if {[dict get $clock_cells $gate] eq "gate"} { incr gates }
}

# the free clock nets
foreach net_name [array names clock_nets] {
    if {[dict get $clock_nets($net_name) gate] ne "" || [dict exists $seeds $net_name]} continue
    set period [get_property [get_clocks [dict get $clock_nets($net_name) root]] period]
    dict set seeds $net_name [list [expr {2.0 / $period}] 0.5]
}

# Combinational outputs by a zero-delay propagation from the seeds, instead of
# the timer's transition density, which counted the datapaths' outputs about
# three times over against a gate-level simulation.
set core_period [get_property [get_clocks clk_core] period]
set netlist_file [file join [file dirname $report_file] [file rootname [file tail $report_file]]_netlist.tsv]
set propagated_file [file join [file dirname $report_file] [file rootname [file tail $report_file]]_propagated.tsv]
set channel [open $netlist_file w]
dict for {net activity} $seeds { puts $channel [join [list seed $net {*}$activity] \t] }
foreach inst [$block getInsts] {
    set master [master_of $inst]
    if {[is_flop $master] || [is_macro $master] || [dict exists $clock_cells [name_of $inst]]} continue
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs [[$iterm getMTerm] getName] [$net getName]
        } elseif {[$iterm isInputSignal]} {
            lappend inputs "[[$iterm getMTerm] getName]=[$net getName]"
        }
    }
    foreach {pin net} $outputs {
        puts $channel [join [concat cell [list [name_of $inst] $master $pin $net] $inputs] \t]
    }
}
close $channel
exec python3 [file join [file dirname [info script]] power_propagate.py] [lindex $tech(libs,typ) 0] \
    $netlist_file $core_period $propagated_file >@ stdout
set channel [open $propagated_file]
set propagated 0
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name pin density duty
    set_power_activity -pins [[dict get $sta_of $name] find_pin $pin] -density $density -duty $duty
    incr propagated
}
close $channel

# unit of each cell from its name; cells at the top take the unit of most of their loads
set units {
    "link and FIFO" {u_link u_lfifo}
    "settings" {u_cfg}
    "channelizer" {u_chan}
    "carrier shifter" {u_shift}
    "hop extractor" {u_hop}
    "timing engine" {u_eng}
    "report" {u_rpt}
}
set unit_of_prefix [dict create]
foreach {unit prefixes} $units {
    foreach prefix $prefixes { dict set unit_of_prefix $prefix $unit }
}
set unit [dict create]
set pending {}
foreach inst [$block getInsts] {
    set name [name_of $inst]
    set head [lindex [split $name /] 0]
    if {[string first / $name] > 0 && [dict exists $unit_of_prefix $head]} {
        dict set unit $name [dict get $unit_of_prefix $head]
    } else {
        lappend pending $inst
    }
}
for {set pass 0} {$pass < 30 && [llength $pending]} {incr pass} {
    set left {}
    foreach inst $pending {
        set votes [dict create]
        set net [output_net $inst]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                set load [name_of [$iterm getInst]]
                if {[$iterm isInputSignal] && [dict exists $unit $load]} { dict incr votes [dict get $unit $load] }
            }
        }
        if {[dict size $votes]} {
            dict set unit [name_of $inst] [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        } else {
            lappend left $inst
        }
    }
    if {[llength $left] == [llength $pending]} break
    set pending $left
}

# power of each cell by class; leakage apart
set classes {flip-flops "clock tree" "clock gates" combinational SRAMs}
set table [dict create]
set sink_density [dict create]
set scene [sta::cmd_scene]
foreach sta_inst [sta::network_leaf_instances] {
    set inst [sta::sta_to_db_inst $sta_inst]
    set name [name_of $inst]
    set master [master_of $inst]
    if {[is_flop $master]} {
        set class flip-flops
    } elseif {[is_macro $master]} {
        set class SRAMs
    } elseif {[dict exists $clock_cells $name]} {
        set class [expr {[dict get $clock_cells $name] eq "gate" ? "clock gates" : "clock tree"}]
    } else {
        set class combinational
    }
    set where [expr {[dict exists $unit $name] ? [dict get $unit $name] : "top"}]
    lassign [sta::instance_power $sta_inst $scene] internal switching leakage
    if {$class eq "clock gates" && !$tree_built} {
        # the gate's output net is the whole subtree before the tree is built; its
        # switching is counted in the clock tree model
        set switching 0.0
    }
    dict set table $where $class [expr {[getdef $table $where $class] + $internal + $switching}]
    dict set table $where leakage [expr {[getdef $table $where leakage] + $leakage}]
    if {[is_flop $master] || [is_macro $master]} {
        set pin [expr {[is_flop $master] ? "CLK" : $settings(macro_clock_pin)}]
        set density [lindex [get_property [sta_pin $inst $pin] activity] 0]
        dict set sink_density $where [expr {[getdef $sink_density $where] + $density}]
    }
}

# release 1.1's routed tree with extracted parasitics on the workload
set clock_energy 8.65

# Before the tree the clock tree is modelled: an energy per clock edge at a sink,
# fitted to a built tree, times the sinks' clock edges. A built tree is counted.
set sink_edges 0.0
dict for {where density} $sink_density { set sink_edges [expr {$sink_edges + $density}] }
set tree_total 0.0
dict for {where classes_of} $table {
    set tree_total [expr {$tree_total + [getdef $classes_of "clock tree"]}]
}
if {!$tree_built} {
    dict for {where density} $sink_density {
        dict set table $where "clock tree" [expr {$clock_energy * 1e-15 * $density}]
    }
    set tree_note "modelled, $clock_energy fJ per sink clock edge"
} else {
    set tree_note "built tree, [format %.3f [expr {$tree_total / $sink_edges * 1e15}]] fJ per sink clock edge"
}

# report
proc milliwatts {value} { format %.3f [expr {$value * 1e3}] }
set rows {}
set sums [dict create]
foreach where [concat [dict keys $units] top] {
    if {![dict exists $table $where]} continue
    set row [list $where]
    set total 0.0
    foreach class [concat $classes leakage] {
        set value [getdef $table $where $class]
        lappend row [milliwatts $value]
        set total [expr {$total + $value}]
        dict set sums $class [expr {[getdef $sums $class] + $value}]
    }
    lappend rows [concat $row [milliwatts $total]]
}
set grand 0.0
set row [list total]
foreach class [concat $classes leakage] {
    lappend row [milliwatts [dict get $sums $class]]
    set grand [expr {$grand + [dict get $sums $class]}]
}
lappend rows [concat $row [milliwatts $grand]]

proc rst_table {header rows} {
    set widths {}
    foreach cell $header { lappend widths [string length $cell] }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list rule] $rows] {
        if {$row eq "rule"} { lappend lines $rule; continue }
        set index 0
        lappend lines [string trimright [join [lmap cell $row { set text [format %-*s [lindex $widths $index] $cell]; incr index; set text }] "  "]]
    }
    lappend lines $rule
    join $lines \n
}

set out [open $report_file w]
puts $out ".. generated by flow/power_estimate.tcl"
puts $out ""
puts $out "Workload power estimate"
puts $out "======================="
puts $out ""
puts $out "Layout [file tail $::env(DEF)], typical corner, parasitics $parasitics."
puts $out "Activity [file tail $::env(ACTIVITY)], [format %.3f [expr {$duration * 1e3}]] ms of the workload on the RTL."
puts $out "Combinational outputs: $propagated by zero-delay propagation from the registers, ports and SRAM outputs."
puts $out "Clock tree $tree_note ([expr {$sinks - $direct}] of $sinks sinks below a repeater, $gates clock gates)."
puts $out ""
puts $out "total [milliwatts $grand] mW"
if {$tree_built} {
    puts $out ""
    puts $out "The clock tree model ($clock_energy fJ per sink clock edge) gives [milliwatts [expr {$clock_energy * 1e-15 * $sink_edges}]] mW for this tree."
}
puts $out ""
puts $out [rst_table [concat unit $classes leakage total] $rows]
puts $out ""
puts $out "flip-flops matched $matched of $flops, unmatched [llength $unmatched] ([format %.2f $share]%)"
foreach name [lrange $unmatched 0 199] { puts $out "unmatched $name" }
close $out

set channel [open $report_file]
puts [read $channel]
close $channel
puts "power estimate: [milliwatts $grand] mW"
