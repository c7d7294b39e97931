# Cluster repair and detailed placement
source [file join [file dirname [info script]] common.tcl]
load_stage
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Add the spare groups over the spine's rows, those split at the keep-out aside
source [file join [file dirname [info script]] .. spares.tcl]
if {$::env(SPARES) eq "on"} {
  place_spare_groups [ord::get_db_block] {*}[dict get $spare_pitch cluster] 1
}
estimate_parasitics -placement

# Buffer ports and repair
buffer_ports
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
optimize_mirroring
check_placement -verbose

# Report placed timing at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
save_stage
