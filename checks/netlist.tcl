# writes the netlist of a layout (env DEF) and the length of each scan chain,
# traced in the database, into env CHECKS_DIR
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join $::env(TECH_DIR) setup.tcl]
read_lef $tech(tech_lef)
read_lef $tech(cell_lef)
foreach lef $tech(macro_lefs) { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set out $::env(CHECKS_DIR)
file mkdir $out

# cells without function stay out of the netlist
set physical {}
foreach master $tech(physical) {
    if {![string match sg13g2_antenna* $master]} { lappend physical $master }
}
write_verilog -remove_cells $physical [file join $out netlist.v]

# a gate whose data inputs are all on one net passes it on; a mux's select
# may sit on a tie cell instead
proc one_input_net {inst net} {
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq $net} continue
        if {[[$term getMTerm] getName] ne "S" || [$term getNet] eq "NULL"} { return 0 }
        set tied 0
        foreach driver [[$term getNet] getITerms] {
            if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
        }
        if {!$tied} { return 0 }
    }
    return 1
}

# the scan input fed by a net, through buffers, delay cells, inverters and
# the scan_mode gates in front of the scan outputs
proc next_in_chain {net inverted} {
    set found {}
    set pending [list $net $inverted]
    set expanded {}
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list $bterm $inverted] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list $inst $inverted]
            } elseif {[string match scan_out_gate_* [$inst getName]]} {
                lappend pending [[$inst findITerm X] getNet] $inverted
            } elseif {[regexp {^sg13g2_(and2|mux2|nand2|nor2)_} $master -> kind] && [one_input_net $inst $net]} {
                # a spare gate used as a delay, every input on the one net
                if {[lsearch -exact $expanded $inst] >= 0} continue
                lappend expanded $inst
                set output ""
                foreach term [$inst getITerms] { if {[$term isOutputSignal]} { set output $term } }
                if {$output eq "" || [$output getNet] eq "NULL"} continue
                set inverting [expr {$kind in {nand2 nor2}}]
                lappend pending [$output getNet] [expr {$inverting ? !$inverted : $inverted}]
            } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
                set output ""
                foreach term [$inst getITerms] { if {[$term isOutputSignal]} { set output $term } }
                if {$output eq "" || [$output getNet] eq "NULL"} continue
                lappend pending [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]
            }
        }
    }
    return $found
}

set flops 0
foreach inst [$block getInsts] { if {[$inst findITerm SCD] ne "NULL"} { incr flops } }

# every chain from its input port to its output port
set report [open [file join $out chains.txt] w]
set failures 0
for {set chain 0} {$chain < $settings(chains)} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "chain $chain: scan_in drives nothing"
        incr failures
        continue
    }
    set net [$port getNet]
    set inverted 0
    set length 0
    set end ""
    while {$length <= $flops} {
        set next [next_in_chain $net $inverted]
        if {[llength $next] != 1} break
        lassign [lindex $next 0] object inverted
        if {[string match scan_out* [$object getName]]} {
            set end [$object getName]
            break
        }
        set net [[$object findITerm Q] getNet]
        incr length
        if {$net eq "NULL"} break
    }
    if {$end ne "scan_out\[$chain\]"} {
        puts "chain $chain: broken after $length flops"
        incr failures
        continue
    }
    puts $report "$chain $length $inverted"
    puts "chain $chain: $length flops, [expr {$inverted ? "inverted" : "not inverted"}]"
}
close $report
if {$failures} {
    puts "netlist: $failures chains can't be traced"
    exit 1
}
puts "netlist: [file join $out netlist.v], $flops scan flops"
