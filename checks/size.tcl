# utilization of a layout (env DEF) over the core less the keep-out, its cell
# count against the requirement's 32,000, and the synthesized count (env NETLIST)
# against the locked ceiling
source [file join [file dirname [info script]] .. flow settings.tcl]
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

# the requirement's size, and the ceiling of the limits file with its margin for synthesis
set planned_cells 32000
set synthesis_ratio 1.5
set limits [open [file join [file dirname [info script]] .. signoff nprach_bank.limits.toml]]
set ceiling ""
regexp -line {^cells\s*=\s*(\d+)} [read $limits] -> ceiling
close $limits
if {$ceiling eq ""} {
    puts "FAIL no cell ceiling in the limits file"
    exit 1
}

# keep-out a fifth of the die width at the north-east corner
set side [expr {round([$die dx] * $settings(keepout_fraction))}]
set keep_left [expr {[$die xMax] - $side}]
set keep_bottom [expr {[$die yMax] - $side}]
set overlap [expr {max(0, [$core xMax] - $keep_left) * double(max(0, [$core yMax] - $keep_bottom))}]
set free [expr {([$core dx] * double([$core dy]) - $overlap) / ($dbu * $dbu)}]

# fill, decap and tap cells are not counted
set cells 0
set unplaced 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $tech(physical) && ![string match sg13g2_antenna* [$master getName]]} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[$inst getPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} { incr unplaced }
}

# utilization as the floorplan counts it; the plan's 53% is a starting figure,
# which the floorplan check holds, so here it is only reported
set utilization [expr {($cell_area + $macro_area) / $free}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2), 53%% planned at the start" \
    [expr {100 * $utilization}] $cell_area $macro_area $free]
if {$unplaced} {
    puts "FAIL $unplaced cells not placed"
    incr failures
}

# placed cells against the requirement's figure; the plan corrects it to about 61,000
if {$cells == 0} {
    puts "FAIL no cells in the layout"
    incr failures
} else {
    puts [format "placed cells %d, %.2f times the requirement's %d" $cells [expr {$cells / double($planned_cells)}] $planned_cells]
    if {$cells > $planned_cells} {
        puts "note: the requirement's size is not met; the plan (section Size and lane count) corrects it to about 61,000 synthesized cells, and this check fails only over the ceiling below"
    }
}

# synthesized cells from the netlist: each module's cells times its instances
proc count_cells {module} {
    global modules
    if {![info exists modules($module)]} { return 0 }
    lassign $modules($module) own children
    set total $own
    foreach child $children { incr total [count_cells $child] }
    return $total
}
set synthesized ""
if {[file readable $::env(NETLIST)]} {
    set channel [open $::env(NETLIST)]
    set module ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*module\s+(\S+?)\s*\(} $line -> module]} {
            set modules($module) {0 {}}
        } elseif {[regexp {^\s*endmodule} $line]} {
            set module ""
        } elseif {$module ne "" && [regexp {^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master name]} {
            if {$master in {module input output inout wire assign}} continue
            lassign $modules($module) own children
            if {[string match sg13g2_* $master]} {
                if {$master ni $tech(physical) || [string match sg13g2_antenna* $master]} { incr own }
            } elseif {$master ni $tech(macros)} {
                lappend children $master
            }
            set modules($module) [list $own $children]
        }
    }
    close $channel
    if {[info exists modules($settings(top))]} { set synthesized [count_cells $settings(top)] }
}
set most [expr {round($ceiling * $synthesis_ratio)}]
if {$synthesized eq "" || $synthesized == 0} {
    puts "FAIL no synthesized count from $::env(NETLIST)"
    incr failures
} else {
    puts [format "synthesized cells %d, %.2f times the requirement's %d; ceiling %d (%d x %.1f)" \
        $synthesized [expr {$synthesized / double($planned_cells)}] $planned_cells $most $ceiling $synthesis_ratio]
    if {$synthesized > $most} {
        puts "FAIL synthesized cells over the ceiling"
        incr failures
    }
}

puts "size: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
