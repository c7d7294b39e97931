# Slice global route
set ::clock_tree_built 1
source flow/slice/corners.tcl
source flow/slice/checks.tcl
source flow/slice/reports.tcl
set reports $::env(STAGE_REPORTS)

# Route on M2 to M6
# M1 holds the rails and the cells' pins; M7 and above belong to the cluster.
set_routing_layers -signal M2-M6 -clock M4-M6

# Leave room for the detailed router
# Capacity is cut most on M2, where the cells' pins are reached. M4 is cut least: the banks' pins are on M4 at their
# west edges, and larger cuts there left a few edges over capacity in the channels at the banks' feet.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5-M6 0.1

# Fail on a route over capacity
# Without -allow_congestion the router stops on overflow, and it writes each crowded place to the report.
proc route_or_stop {args} {
  set report $::env(STAGE_REPORTS)/global_route_congestion.rpt
  file delete $report
  if {[catch {global_route {*}$args -congestion_report_file $report} message]} {
    error "global route overflows: $message"
  }
  if {[file exists $report] && [file size $report] > 0} {
    error "global route overflows, see $report"
  }
}

# Route
# This first route only gives the repair its wire parasitics, and the full route after the repair, which detailed
# routing takes, must be clear. With the strap pairs at the banks' row ends, it left three gcell edges above the
# banks a track over their adjusted capacity with their physical tracks free, so it may end over; its report stays.
set first_report $reports/global_route_first_congestion.rpt
global_route -congestion_iterations 100 -verbose -allow_congestion -congestion_report_file $first_report
set first_over [expr {[file exists $first_report] ? [llength [regexp -all -inline {violation type} [read [open $first_report]]]] : 0}]
puts "first global route: $first_over places over capacity before the repair, see $first_report"
estimate_parasitics -global_routing
report_stage global_route_first

# Repair limits and timing on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# Route everything again after the repair
# The update's congestion markers stay in the database and would be written again by the full route, so they go.
global_route -end_incremental -allow_congestion
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
route_or_stop -congestion_iterations 100

# Check antennas
# The kit's LEF has no antenna rules, so this finds nothing on ASAP7; bridges cure what a rule would find.
set antennas [check_antennas -report_file $reports/global_route_antennas.rpt]
if {$antennas} {
  repair_antennas -jumper_only
}

# Report and save
estimate_parasitics -global_routing
report_stage global_route
report_clock_tree global_route
report_wire_length -summary -global_route > $reports/global_route_wires.rpt
global_connect
check_constraints
write_db $::env(STAGE_OUT).odb
