source [file join [file dirname [info script]] settings.tcl]
source [file join $::env(TECH_DIR) setup.tcl]
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir
set_thread_count $settings(threads)

# libraries and corners
read_lef $tech(tech_lef)
read_lef $tech(cell_lef)
foreach lef $tech(macro_lefs) { read_lef $lef }
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $tech(libs,$corner) { read_liberty -corner $corner $lib }
}

proc open_stage {stage {constraints 1}} {
    global flow_dir
    read_db [file join $flow_dir $stage.odb]
    if {$constraints} { read_sdc $::env(SDC) }
    setup_parasitics
}

proc setup_parasitics {} {
    global tech
    source $tech(layer_rc)
    set_dont_use $tech(dont_use)
}

proc save_stage {stage} {
    global flow_dir
    write_db [file join $flow_dir $stage.odb]
    write_def [file join $flow_dir $stage.def]
}
