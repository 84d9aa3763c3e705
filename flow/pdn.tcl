source [file join [file dirname [info script]] open.tcl]
open_stage 2_scan_swap 0

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# core grid: Metal1 rails, Metal5 horizontal stripes, TopMetal1 vertical stripes with the supply pins
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $settings(rail_width) -followpins

# Metal5 stripes lie between the rails. A stripe over a rail leaves no room for
# the via stacks from that rail to TopMetal1 (PDN-0178), so each is centred half
# a row above a rail.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set pair [expr {2 * $row_height}]
set metal5_pitch [expr {max(1, round($settings(metal5_pitch) / $pair)) * $pair}]
set vdd_rail ""
foreach row [$block getRows] {
    set bottom [expr {[[$row getBBox] yMin] / double($dbu)}]
    set rail [expr {[$row getOrient] in {FS MX} ? $bottom : $bottom + $row_height}]
    if {$vdd_rail eq "" || $rail < $vdd_rail} { set vdd_rail $rail }
}
set core_bottom [expr {[$core yMin] / double($dbu)}]
set first [expr {$vdd_rail + $row_height / 2 - $core_bottom}]
set first [expr {$first - floor($first / $metal5_pitch) * $metal5_pitch}]
add_pdn_stripe -grid core -layer Metal5 -width $settings(metal5_width) -pitch $metal5_pitch \
    -spacing [expr {$row_height - $settings(metal5_width)}] -offset $first -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $settings(topmetal1_width) -pitch $settings(topmetal1_pitch) \
    -offset [expr {$settings(topmetal1_pitch) / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
puts [format "pdn: Metal5 stripes every %.2f um from %.2f um, first VDD rail at %.2f um" $metal5_pitch $first $vdd_rail]

# Metal5 stripes over every macro cross its upright Metal4 supply pins
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
define_pdn_grid -name macros -macro -instances $macros -halo 0 -voltage_domains Core
add_pdn_stripe -grid macros -layer Metal5 -width $settings(metal5_width) -pitch [expr {$settings(metal5_pitch) / 2}] \
    -offset [expr {$settings(metal5_pitch) / 4}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# keep-out: the grid is cut back from its edge, and every routing layer is blocked there
set die [$block getDieArea]
set side [expr {round([$die dx] * $settings(keepout_fraction))}]
set keepout_box [list [expr {[$die xMax] - $side}] [expr {[$die yMax] - $side}] [$die xMax] [$die yMax]]
lassign $keepout_box keep_left keep_bottom keep_right keep_top
# wires end on the manufacturing grid, just outside the keep-out
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set keep_left [expr {$keep_left / $grid * $grid}]
set keep_bottom [expr {$keep_bottom / $grid * $grid}]

# A stripe that ends on the blockage's edge touches it, which the router's
# checker reads as a short. Each shape therefore stops short of the keep-out by
# its layer's spacing to a wide shape over the length of its cut end.
proc keepout_spacing {layer run} {
    global side
    return [$layer getSpacing $side $run]
}
proc cut_west {layer top bottom} {
    global keep_left grid
    set limit [expr {$keep_left - [keepout_spacing $layer [expr {$top - $bottom}]]}]
    return [expr {$limit / $grid * $grid}]
}
proc cut_south {layer left right} {
    global keep_bottom grid
    set limit [expr {$keep_bottom - [keepout_spacing $layer [expr {$right - $left}]]}]
    return [expr {$limit / $grid * $grid}]
}

# A via is kept only where each of its layers keeps its spacing.
proc via_clear {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
    foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        if {$right > [cut_west $layer $top $bottom] && $top > [cut_south $layer $left $right]} { return 0 }
    }
    return 1
}

foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {![via_clear $box]} { odb::dbSBox_destroy $box }
                continue
            }
            set layer [$box getTechLayer]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
            set west [cut_west $layer $top $bottom]
            set south [cut_south $layer $left $right]
            if {$right <= $west || $top <= $south} continue
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            # keep the part outside the keep-out: west of it, or south of it
            if {$left < $west} {
                odb::dbSBox_create $swire $layer $left $bottom $west $top $shape
            } elseif {$bottom < $south} {
                odb::dbSBox_create $swire $layer $left $bottom $right $south $shape
            }
        }
    }
}
# the supply pins are one pin a net with a shape a stripe: cut the shapes back alike
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set kept {}
        set cut 0
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
            set west [cut_west $layer $top $bottom]
            set south [cut_south $layer $left $right]
            if {$right <= $west || $top <= $south} {
                lappend kept [list $layer $left $bottom $right $top]
                continue
            }
            set cut 1
            if {$left < $west} {
                lappend kept [list $layer $left $bottom $west $top]
            } elseif {$bottom < $south} {
                lappend kept [list $layer $left $bottom $right $south]
            }
        }
        if {!$cut} continue
        odb::dbBPin_destroy $bpin
        if {![llength $kept]} continue
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $kept { odb::dbBox_create $bpin {*}$shape }
        $bpin setPlacementStatus FIRM
    }
}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer $keep_left $keep_bottom $keep_right $keep_top
}

foreach net {VDD VSS} { check_power_grid -net $net }

save_stage 3_pdn
