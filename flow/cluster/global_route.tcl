# Cluster global route
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
load_corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# Leave room for the detailed router
# Capacity is cut most on M2, where the cells' pins are reached. M7 keeps all of its tracks, since it alone crosses
# the slices.
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

# Space out the south ports' wires
# A south port reaches the spine over a south-row slice, where no repeater can stand, and a port driver behind some
# 180 um of M7 left a slew just over the limit at the first buffer. Wider spacing there cuts the wire's coupling.
create_ndr -name port_reach -spacing $port_reach_spacing
set block [ord::get_db_block]
foreach port [get_ports $south_ports] {
  set net [[$block findBTerm [get_name $port]] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  assign_ndr -ndr port_reach -net [$net getName]
}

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
# routing takes, must be clear. On the base whose rows stop at the rail cut, it left one M2 edge in the spine's
# south half a track over its adjusted capacity with the physical track free, so it may end over; its report stays.
set first_report $::env(STAGE_REPORTS)/global_route_first_congestion.rpt
global_route -congestion_iterations 100 -verbose -allow_congestion -congestion_report_file $first_report
set first_over [expr {[file exists $first_report] ? [llength [regexp -all -inline {violation type} [read [open $first_report]]]] : 0}]
puts "first global route: $first_over places over capacity before the repair, see $first_report"
estimate_parasitics -global_routing
report_stage global_route_first

# Repair limits and timing on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [expr {$setup_margin / 2}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Route everything again after the repair
# The repair adds some 7,000 buffers on the nets that cross the slices. An incremental update of their routes left
# one gcell a track over even after 100 rounds, where a full route of the same netlist can spread the old nets too.
# The update's congestion markers stay in the database and would be written again by the full route, so they go.
# On the base with spares, 100 rounds of that route left two edges of the south ports' widely spaced M7 wires over a
# slice one track over; 300 rounds clear them.
global_route -end_incremental -allow_congestion
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
route_or_stop -congestion_iterations 300

# Report and save
estimate_parasitics -global_routing
report_stage global_route
report_clock_trunk global_route
report_wire_length -summary -global_route > $reports/global_route_wires.rpt
global_connect
check_constraints
save_stage
