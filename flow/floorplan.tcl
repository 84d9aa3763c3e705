source [file join [file dirname [info script]] open.tcl]

read_verilog $::env(NETLIST)
link_design $settings(top)
read_sdc $::env(SDC)
setup_parasitics

set block [ord::get_db_block]
set tech_db [[ord::get_db] getTech]
set dbu [$tech_db getDbUnitsPerMicron]
set site ""
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $tech(site)]] ne "NULL"} { set site $found }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# cell area with every flop replaced by its scan twin
array set twin $tech(scan_pairs)
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        lappend macros $inst
        continue
    }
    set name [$master getName]
    if {[info exists twin($name)]} { set master [[ord::get_db] findMaster $twin($name)] }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# outline: 3:2, and the utilization counted over the core less the keep-out
# solve (w - 2m)(h - 2m) - (k - m)^2 = area / utilization with h = w / aspect and k = w * fraction
set margin $settings(core_margin)
set needed [expr {($cell_area + $macro_area) / $settings(utilization)}]
set low 100.0
set high 20000.0
while {$high - $low > 0.01} {
    set width [expr {($low + $high) / 2}]
    set height [expr {$width / $settings(aspect)}]
    set keepout [expr {$width * $settings(keepout_fraction)}]
    set free [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($keepout - $margin) ** 2}]
    if {$free < $needed} { set low $width } else { set high $width }
}
# the search's width includes the margins: round the core's width up to whole sites
set width [expr {ceil(($high - 2 * $margin) / $site_width) * $site_width + 2 * $margin}]
set height [expr {ceil(($width / $settings(aspect) - 2 * $margin) / $row_height) * $row_height + 2 * $margin}]
puts [format "floorplan: cells %.0f um2 after scan, macros %.0f um2 would take a die of %.2f x %.2f um" \
    $cell_area $macro_area $width $height]
# the frozen outline, which may only hold more than the search asks for
lassign $settings(die) width height
set keepout [expr {$width * $settings(keepout_fraction)}]
set free [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($keepout - $margin) ** 2}]
if {$free < $needed} {
    error [format "floorplan: the frozen die of %.2f x %.2f um holds %.0f um2 at the starting utilization, %.0f are needed" \
        $width $height $free $needed]
}
puts [format "floorplan: die %.2f x %.2f um (frozen), keep-out %.2f um, starting utilization %.3f" \
    $width $height $keepout [expr {($cell_area + $macro_area) / $free}]]

initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
    -site $tech(site)

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
set_routing_layers -signal [join $settings(signal_layers) -]

proc to_dbu {value} { expr {round($value * $::dbu)} }

proc snap {value pitch} { expr {floor($value / $pitch + 1e-6) * $pitch} }

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# keep-out at the north-east corner: no cells, rows, wires or grid
set keepout_x [expr {$width - $keepout}]
set keepout_y [expr {$height - $keepout}]
# the routing blockages follow the grid, which can't be built beside them
odb::dbBlockage_create $block [to_dbu $keepout_x] [to_dbu $keepout_y] [to_dbu $width] [to_dbu $height]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [to_dbu $keepout_y] || [$box xMax] <= [to_dbu $keepout_x]} continue
    set name [$row getName]
    set origin [$row getOrigin]
    set orientation [$row getOrient]
    set sites [expr {([to_dbu $keepout_x] - [lindex $origin 0]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orientation HORIZONTAL $sites [$site getWidth]
}

# macros by kind, in name order
set strips {}
set bands {}
set states {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    switch -glob [[$inst getMaster] getName] {
        *_512x64_* { lappend strips $inst }
        *_256x32_* { lappend bands $inst }
        *_64x64_* { lappend states $inst }
        default { error "floorplan: no place planned for [$inst getName]" }
    }
}
if {[llength $strips] != 4 || [llength $bands] != 3 || [llength $states] != 1} {
    error "floorplan: expected 4 + 3 + 1 macros, found [llength $strips] + [llength $bands] + [llength $states]"
}
set halo $settings(halo)
set strip_width [expr {[[[lindex $strips 0] getMaster] getWidth] / double($dbu)}]
set strip_height [expr {[[[lindex $strips 0] getMaster] getHeight] / double($dbu)}]

# channel between the strip rows, sized for the extractor, engine and report logic
set channel_area 0.0
foreach inst [$block getInsts] {
    if {![regexp {^u_(hop|eng|rpt)/} [$inst getName]] || [[$inst getMaster] isBlock]} continue
    set master [$inst getMaster]
    set channel_area [expr {$channel_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set channel_width [expr {2 * $strip_width + $settings(strip_gap)}]
set channel [expr {max(2 * $halo + 40.0, $channel_area / $channel_width / $settings(place_density))}]
set channel [expr {ceil($channel / $row_height) * $row_height}]
# the channel of release 1.1 stays, since the report pins are centred between
# the top strip row and the keep-out; a revision whose logic needs a wider one stops here
if {$channel > $settings(channel)} {
    error [format "floorplan: the logic needs a channel of %.2f um, the frozen one is %.2f um" $channel $settings(channel)]
}
puts [format "floorplan: the channel logic would take %.2f um, frozen at %.2f um" $channel $settings(channel)]
set channel $settings(channel)

# four strips: bottom row mirrored with pins north, top row upright with pins south
set east_x [snap [expr {$core_right - $strip_width - $site_width}] $site_width]
set west_x [snap [expr {$east_x - $settings(strip_gap) - $strip_width}] $site_width]
set bottom_y $core_bottom
set top_y [snap [expr {$bottom_y + $strip_height + $channel}] $row_height]
if {$top_y + $strip_height + $halo > $keepout_y} {
    error "floorplan: the strip rows and their channel ($channel um) reach into the keep-out"
}
set places [list \
    [list $west_x $top_y R0] [list $east_x $top_y R0] \
    [list $west_x $bottom_y MX] [list $east_x $bottom_y MX]]
foreach inst $strips place $places {
    lassign $place x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# history and coefficient macros in a row along the north edge from the west
# corner, pins south onto the MAC lanes and next to the link pins
set band_width [expr {[[[lindex $bands 0] getMaster] getWidth] / double($dbu)}]
set band_height [expr {[[[lindex $bands 0] getMaster] getHeight] / double($dbu)}]
set band_y [expr {$core_top - ceil($band_height / $row_height) * $row_height}]
set x [expr {ceil($core_left / $site_width - 1e-6) * $site_width}]
foreach inst $bands {
    place_macro -macro_name [$inst getName] -location [list $x $band_y] -orientation R0
    set x [expr {$x + $band_width}]
}

# filter state against the keep-out, a read lane below the row, pins south to
# the carrier shifter
set state [lindex $states 0]
set state_width [expr {[[$state getMaster] getWidth] / double($dbu)}]
set state_height [expr {[[$state getMaster] getHeight] / double($dbu)}]
set state_x [snap [expr {$keepout_x - $halo - $state_width}] $site_width]
set state_y [snap [expr {$band_y - 2 * $halo - $settings(read_lane) - $state_height}] $row_height]
place_macro -macro_name [$state getName] -location [list $state_x $state_y] -orientation R0

# halos as placement blockages
foreach inst $macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - [to_dbu $halo], [$core xMin])}] \
        [expr {max([$box yMin] - [to_dbu $halo], [$core yMin])}] \
        [expr {min([$box xMax] + [to_dbu $halo], [$core xMax])}] \
        [expr {min([$box yMax] + [to_dbu $halo], [$core yMax])}]
    $inst setPlacementStatus FIRM
}

# no rows under the macros and their halos, nor in slivers beside them that the grid can't reach
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width [expr {2 * $halo}]

# Pins are placed one by one, buses in index order, so that a bus reads the
# same way at the chip as in the RTL. Each group is centred on the logic it
# serves: the report stream on the strip between the top strip row and the
# keep-out, where the formatter is placed, and the link just below the history
# row, beside the receiver, the link FIFO and the MAC lanes.
proc pin_step {edge} {
    global settings
    set pitch [expr {$edge eq "south" ? 0.48 : 0.42}]
    list $pitch [expr {ceil($settings(pin_spread) / $pitch - 1e-6) * $pitch}]
}

proc place_row {pins edge centre} {
    global settings width
    lassign [pin_step $edge] pitch step
    set layer [expr {$edge eq "south" ? $settings(pin_layer_vertical) : $settings(pin_layer_horizontal)}]
    set position [expr {round(($centre - $step * ([llength $pins] - 1) / 2.0) / $pitch) * $pitch}]
    foreach pin $pins {
        switch $edge {
            south { set location [list $position 0.36] ; set size {0.2 0.72} }
            west { set location [list 0.36 $position] ; set size {0.72 0.2} }
            east { set location [list [expr {$width - 0.36}] $position] ; set size {0.72 0.2} }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
        set position [expr {$position + $step}]
    }
}

proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

set report_pins [concat rpt_valid rpt_ready [bits rpt_data 32]]
set report_low [expr {$top_y + $strip_height + $halo}]
place_row $report_pins east [expr {($report_low + $keepout_y) / 2}]

set link_pins [concat [bits link_data 32] [bits link_tag 2]]
lassign [pin_step west] pitch step
place_row $link_pins west [expr {$band_y - $halo - $step * ([llength $link_pins] - 1) / 2.0}]

# resets, then each scan chain's input and output side by side, from the
# south-west corner; the clocks follow just west of the strips, where rows
# reach the edge, so that their pin buffers sit at the pins
set south_pins {rst_link_n rst_core_n scan_mode scan_en}
for {set chain 0} {$chain < $settings(chains)} {incr chain} { lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]" }
lassign [pin_step south] pitch step
place_row $south_pins south [expr {$core_left + $step * ([llength $south_pins] - 1) / 2.0}]
set clock_x [expr {$west_x - $halo - $settings(clock_pin_gap)}]
place_row clk_core south $clock_x
place_row clk_link south [expr {$clock_x - $settings(clock_pin_gap)}]

puts [format "floorplan: strips at x %.2f and %.2f, channel %.2f um, bands at y %.2f, state at %.2f %.2f" \
    $west_x $east_x $channel $band_y $state_x $state_y]
save_stage 1_floorplan
