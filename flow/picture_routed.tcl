source [file join [file dirname [info script]] settings.tcl]
source [file join $::env(TECH_DIR) setup.tcl]
read_lef $tech(tech_lef)
read_lef $tech(cell_lef)
foreach lef $tech(macro_lefs) { read_lef $lef }
read_def [file join $::env(FLOW_DIR) final.def]

# At this width the signal wires and the Metal1 rails cover the core evenly and
# hide the rest, so the picture keeps cells, macros, the keep-out, the grid
# above the rails and the clock wires.
save_image -width 1000 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock true} \
    -display_option {Layers/Metal1 false} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    [file join $::env(FLOW_DIR) routed.png]
