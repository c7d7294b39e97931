# Cluster detailed route
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
load_corners

# Route on the cluster's layers and mend hold under half the margin
set hold_floor [expr {$hold_margin / 2}]
set clock_report report_clock_trunk
source [file join [file dirname [info script]] .. route.tcl]
