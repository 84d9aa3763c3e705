# tclsh flow/tech_setup.tcl OUT_DIR
# Reads the installed kit and writes the cell lists, layer RC and stage margins
# that every later step sources. It only removes cells or adds margin.

set out [lindex $argv 0]
file mkdir $out
source [file join [file dirname [info script]] settings.tcl]

set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set cells_lib [file join $kit sg13g2_stdcell lib]
set cells_lef [file join $kit sg13g2_stdcell lef]
set sram_dir [file join $kit sg13g2_sram]

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc need_file {path} {
    if {![file exists $path]} { error "tech setup: $path is missing from the kit" }
    return $path
}

# views by corner
set corners {
    slow slow_1p08V_125C slow_1p08V_125C
    typ  typ_1p20V_25C   typ_1p20V_25C
    fast fast_1p32V_m40C fast_1p32V_m55C
}
set text ""
append text "set tech(tech_lef) [need_file [file join $cells_lef sg13g2_tech.lef]]\n"
append text "set tech(cell_lef) [need_file [file join $cells_lef sg13g2_stdcell.lef]]\n"
set macro_lefs {}
foreach macro $settings(macros) {
    lappend macro_lefs [need_file [file join $sram_dir lef $macro.lef]]
}
append text "set tech(macro_lefs) [list $macro_lefs]\n"
append text "set tech(macros) [list $settings(macros)]\n"
append text "set tech(corners) {slow fast typ}\n"
foreach {corner cell_corner macro_corner} $corners {
    set libs [list [need_file [file join $cells_lib sg13g2_stdcell_$cell_corner.lib]]]
    foreach macro $settings(macros) {
        lappend libs [need_file [file join $sram_dir lib ${macro}_$macro_corner.lib]]
    }
    append text "set tech(libs,$corner) [list $libs]\n"
}

# cell names from the slow library
set liberty [read_text [file join $cells_lib sg13g2_stdcell_slow_1p08V_125C.lib]]
set names [lsort -unique [lmap {match name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?(sg13g2_\w+)"?\s*\)} $liberty] { set name }]]

proc pick {names pattern} { lsearch -all -inline -regexp $names $pattern }

# cells that never enter the netlist
# latches: the clock gates are cells of their own, so no latch is needed anywhere
set latches [pick $names {^sg13g2_dl[hl]}]
set tristates [pick $names {^sg13g2_e(buf|inv)n_}]
set weak [pick $names {^sg13g2_(inv|buf)_1$}]
set delays [pick $names {^sg13g2_dlygate}]
# the clock gates are only instantiated by hand; sighold is a bus keeper
set gates [pick $names {^sg13g2_s?lgcp_}]
set keepers [pick $names {^sg13g2_sighold}]
set dont_use [concat $latches $tristates $weak $delays $gates $keepers]

# cells of the clock tree
set clock_buffers [lsearch -all -inline -regexp $names {^sg13g2_buf_(4|8|16)$}]
set clock_inverters [lsearch -all -inline -regexp $names {^sg13g2_inv_(4|8|16)$}]

# plain flops and their scan twins
set scan_pairs {}
foreach flop [pick $names {^sg13g2_dfr}] {
    set twin "sg13g2_s[string range $flop 7 end]"
    if {$twin ni $names} { error "tech setup: $flop has no scan twin" }
    lappend scan_pairs $flop $twin
}

set physical [pick $names {^sg13g2_(fill|decap|antenna)}]
set fillers [pick $names {^sg13g2_fill_}]

append text "set tech(dont_use) [list $dont_use]\n"
append text "set tech(hold_cells) [list $delays]\n"
append text "set tech(clock_buffers) [list $clock_buffers]\n"
append text "set tech(clock_inverters) [list $clock_inverters]\n"
append text "set tech(clock_gates) [list $gates]\n"
append text "set tech(scan_pairs) [list $scan_pairs]\n"
append text "set tech(fillers) [list $fillers]\n"
append text "set tech(physical) [list $physical]\n"
append text "set tech(tie_high) {sg13g2_tiehi L_HI}\n"
append text "set tech(tie_low) {sg13g2_tielo L_LO}\n"
append text "set tech(site) CoreSite\n"

# layer rc per um for the estimates before routing, fitted to the extracted
# routed block (the correlation table), with the capacitance of each corner
# scaled as the sign-off scales the extraction; in kohm/um and pF/um, the liberty units
set layer_rc ""
foreach {corner scale} $settings(rc_scale) {
    foreach {layer resistance capacitance} $settings(layer_rc) {
        set resistance [expr {$resistance / 1000.0}]
        set capacitance [expr {$capacitance * $scale / 1000.0}]
        set rc($corner,$layer) [list $resistance $capacitance]
        append layer_rc [format "set_layer_rc -corner %s -layer %s -resistance %.5e -capacitance %.5e\n" $corner $layer $resistance $capacitance]
    }
}

# wire estimates: signals on Metal2 and Metal3, clocks on Metal4 and Metal5
foreach {corner scale} $settings(rc_scale) {
    lassign $rc($corner,Metal3) h_res h_cap
    lassign $rc($corner,Metal2) v_res v_cap
    append layer_rc [format "set_wire_rc -corner %s -signal -h_resistance %.5e -h_capacitance %.5e -v_resistance %.5e -v_capacitance %.5e\n" $corner $h_res $h_cap $v_res $v_cap]
    lassign $rc($corner,Metal5) h_res h_cap
    lassign $rc($corner,Metal4) v_res v_cap
    append layer_rc [format "set_wire_rc -corner %s -clock -h_resistance %.5e -h_capacitance %.5e -v_resistance %.5e -v_capacitance %.5e\n" $corner $h_res $h_cap $v_res $v_cap]
}
write_text [file join $out layer_rc.tcl] $layer_rc
append text "set tech(layer_rc) [file join [file normalize $out] layer_rc.tcl]\n"

# stage setup margins, never below zero
foreach stage {place cts route} {
    set margin $settings(setup_margin,$stage)
    if {$margin < 0} { error "tech setup: a setup margin can only be added" }
    append text "set tech(setup_margin,$stage) $margin\n"
}
append text "set tech(hold_margin) $settings(hold_margin)\n"

write_text [file join $out setup.tcl] $text
write_text [file join $out dont_use.txt] "[join $dont_use \n]\n"

# cell lists by class, for the hand-off
set classes [list \
    "latches, barred" $latches \
    "tri-state drivers, barred" $tristates \
    "drive-1 inverters and buffers, barred" $weak \
    "delay cells, hold repair only" $delays \
    "clock gates, instantiated by hand only" $gates \
    "bus keepers, barred" $keepers \
    "clock tree buffers" $clock_buffers \
    "clock tree inverters" $clock_inverters \
    "flops and their scan twins" $scan_pairs \
    "fill, decap and antenna cells" $physical]
set lists ""
foreach {class cells} $classes {
    append lists "# $class\n[join $cells \n]\n\n"
}
write_text [file join $out cells.txt] $lists
puts "tech setup: [llength $dont_use] cells barred, [llength $clock_buffers] clock buffers, [llength $clock_inverters] clock inverters, [expr {[llength $scan_pairs] / 2}] scan pairs"
