source [file join [file dirname [info script]] open.tcl]
open_stage 3_pdn

# timing-driven global placement; pins are fixed by the floorplan
global_placement -timing_driven -skip_io -density $settings(place_density)
save_stage 4_global_place
