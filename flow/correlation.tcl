# extracts the routed block (env DEF) with the kit's rules, then fits and compares
source [file join [file dirname [info script]] settings.tcl]
source [file join $::env(TECH_DIR) setup.tcl]
read_lef $tech(tech_lef)
read_lef $tech(cell_lef)
foreach lef $tech(macro_lefs) { read_lef $lef }
read_def $::env(DEF)

set flow_dir $::env(FLOW_DIR)
extract_parasitics -ext_model_file $settings(rcx_rules)
write_spef [file join $flow_dir correlation.spef]

set script [file join [file dirname [info script]] correlation.py]
# the table goes to correlation.rst; a failed comparison ends the session with an error
exec python3 $script $::env(DEF) [file join $flow_dir correlation.spef] $tech(layer_rc) $flow_dir >@ stdout
