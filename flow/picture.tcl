source [file join [file dirname [info script]] settings.tcl]
source [file join $::env(TECH_DIR) setup.tcl]
read_lef $tech(tech_lef)
read_lef $tech(cell_lef)
foreach lef $tech(macro_lefs) { read_lef $lef }
read_def [file join $::env(FLOW_DIR) 6_detail_place.def]
save_image -width 1600 [file join $::env(FLOW_DIR) placed.png]
