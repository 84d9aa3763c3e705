source [file join [file dirname [info script]] open.tcl]
open_stage 5_scan_stitch

# electrical repair, which also gives scan_en its buffer tree
set_max_fanout $settings(max_fanout) [current_design]
estimate_parasitics -placement
repair_design

# legal rows
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage 6_detail_place
