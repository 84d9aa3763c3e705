source [file join [file dirname [info script]] open.tcl]
open_stage 4_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops by clock: chain 7 takes the link domain, the others the core domain
set link_flops {}
foreach cell [all_registers -cells -clock clk_link] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} { lappend link_flops $inst }
}
set core_flops {}
foreach cell [all_registers -cells -clock clk_core] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL" && $inst ni $link_flops} { lappend core_flops $inst }
}

# order by location, in rows of 50 um that alternate direction, so each chain stays local
proc by_location {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($::dbu * 50))}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# the first flop of a synchronizer never ends a chain
proc is_first_stage {inst} { regexp {[./]first(\\?\[|\$|$)} [$inst getName] }

proc stitch {chain flops} {
    global block
    set ordered $flops
    if {[is_first_stage [lindex $ordered end]]} {
        set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
    }
    set source [$block findBTerm "scan_in\[$chain\]"]
    set net [$source getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $source connect $net
    }
    foreach inst $ordered {
        [$inst findITerm SCD] connect $net
        set output [$inst findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_$chain\_[llength [$block getNets]]"]
            $output connect $net
        }
    }

    # the output port leaves its tie cell for the last flop
    set sink [$block findBTerm "scan_out\[$chain\]"]
    set old [$sink getNet]
    if {$old ne "NULL"} {
        $sink disconnect
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
    # The chain's last flop reaches scan_out through an AND with scan_mode, so
    # the output is 0 in functional mode as in the RTL, and never follows a
    # datapath flop that is unknown after reset.
    set gate [odb::dbInst_create $block [[$block getDataBase] findMaster $::settings(scan_out_gate)] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm X] connect $gated
    $gate setLocation {*}[[lindex $ordered end] getLocation]
    $gate setPlacementStatus PLACED

    # the port buffer is placed here, because the gate's output is constant
    # under the functional constraints and the port buffering passes it by
    set buffer [odb::dbInst_create $block [[$block getDataBase] findMaster $::settings(scan_out_buffer)] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $gated
    set out [odb::dbNet_create $block "scan_out_$chain"]
    [$buffer findITerm X] connect $out
    $buffer setLocation {*}[[lindex $ordered end] getLocation]
    $buffer setPlacementStatus PLACED
    $sink connect $out
    puts "scan stitch: chain $chain has [llength $ordered] flops"
}

set chains [expr {$settings(chains) - 1}]
set ordered [by_location $core_flops]
set count [llength $ordered]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    stitch $chain [lrange $ordered $first $last]
}
stitch $settings(link_chain) [by_location $link_flops]

# supplies of the new gates
global_connect

# the chains change nets, so placement settles them once more
global_placement -incremental -skip_io -density $settings(place_density)
save_stage 5_scan_stitch
