# Cluster fill and final database
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
load_corners
set block [ord::get_db_block]

# Fill the rows
# Decap cells laid after routing can break spacing to the wires, so the rows take plain fillers.
set clock_report report_clock_trunk
source [file join [file dirname [info script]] .. finish.tcl]
