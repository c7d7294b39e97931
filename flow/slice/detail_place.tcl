# Slice detailed placement
source flow/slice/kit.tcl
source flow/slice/checks.tcl
set reports $::env(STAGE_REPORTS)

# Add the spare groups, those in the engine band to the engines' group
source flow/spares.tcl
if {$::env(SPARES) eq "on"} {
  place_spare_groups $block {*}[dict get $spare_pitch slice] 0 [$block findGroup engines]
}

# Legalize, mend setup and legalize again
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Report placed timing at the slow corner
# Clocks are still ideal here; uncertainty, derates and the clock gates count.
estimate_parasitics -placement
report_worst_slack -max > $reports/placed_wns.rpt
report_tns >> $reports/placed_wns.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/placed_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt

# Report the functional mode alone
# The flow leaves the scan enable free, so its paths into the scan flops can hide the functional ones.
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max > $reports/placed_func_wns.rpt
report_tns >> $reports/placed_func_wns.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/placed_func_paths.rpt
unset_case_analysis [get_ports scan_en]
report_design_area > $reports/placed_area.rpt
report_cell_usage -verbose > $reports/placed_cells.rpt

# Count the Vt mix, spares aside
# The plan allows the super-low Vt on at most 28% of the cells.
set counts [dict create L 0 SL 0 R 0]
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} continue
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set slvt_share [expr {100.0 * [dict get $counts SL] / $total}]
set vt_report [format "cells %d: LVT %d, SLVT %d (%.1f%%), RVT %d" $total [dict get $counts L] [dict get $counts SL] $slvt_share [dict get $counts R]]
puts $vt_report
set vt_file [open $reports/placed_vt.rpt w]
puts $vt_file $vt_report
close $vt_file
if {$slvt_share > 28.0} {
  error "the super-low Vt holds $slvt_share% of the cells"
}

# Check and save
global_connect
check_constraints
check_supplies $block
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v

# Probe congestion with a global route that is not kept
global_route -allow_congestion -congestion_report_file $reports/placed_congestion.rpt
