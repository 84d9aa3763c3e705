source [file join [file dirname [info script]] open.tcl]
open_stage 6_detail_place 0

# the placed netlist with its chains and repair buffers, for the equivalence check
write_verilog [file join $flow_dir 6_detail_place.v]

# A copy of the DEF for the early sign-off, whose technology LEF names the via
# rules otherwise: vias made from generate rules are written as plain shapes.
set shapes {}
foreach via [[ord::get_db_block] getVias] {
    if {![$via hasParams]} continue
    set rectangles [lmap box [$via getBoxes] {
        format "+ RECT %s ( %d %d ) ( %d %d )" [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    dict set shapes [$via getName] [join $rectangles " "]
}
set path [file join $flow_dir 6_detail_place_plain_vias.def]
write_def $path
set channel [open $path]
set lines [split [read $channel] \n]
close $channel
set first [lsearch -regexp $lines {^VIAS }]
set last [lsearch -regexp $lines {^END VIAS}]
for {set index $first} {$first >= 0 && $index < $last} {incr index} {
    if {[regexp {^\s*- (\S+) \+ VIARULE} [lindex $lines $index] -> name] && [dict exists $shapes $name]} {
        lset lines $index "    - $name [dict get $shapes $name] ;"
    }
}
set channel [open $path w]
puts -nonewline $channel [join $lines \n]
close $channel
