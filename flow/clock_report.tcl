# The clock network of a written layout (DEF): tree cells by type with their
# input capacitance, and each clock gate's distance to the centroid of the
# registers it drives. TITLE and REPORT name the report.
source [file join [file dirname [info script]] open.tcl]
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] clock_network.tcl]
report_clock_network $::env(TITLE) $::env(REPORT)
