# Writes the connectivity of a layout database for flow/power_breakdown.py:
# one line per instance, name, cell, then PIN=NET for each signal pin.
#   openroad -no_init -exit flow/power_netlist.tcl   (ODB and OUT in the environment)
read_db $::env(ODB)
set out [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    set row [list [$inst getName] [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend row "[[$iterm getMTerm] getName]=[$net getName]"
    }
    puts $out [join $row \t]
}
close $out
