source [file join [file dirname [info script]] open.tcl]
# constraints are read only once the flops have their final cells
open_stage 1_floorplan 0

# every flop becomes its scan twin, shifting on scan_en; the chains are stitched after placement
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
array set twin $tech(scan_pairs)
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![info exists twin($name)]} continue
    # the twin has more pins, so the instance is made anew under its own name
    set instance_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin($name)] $instance_name]
    foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    if {[info exists twin([[$inst getMaster] getName])]} { incr plain }
}
if {$plain} { error "scan swap: $plain flops have no scan twin yet" }
puts "scan swap: $swapped flops now scan flops"
save_stage 2_scan_swap
