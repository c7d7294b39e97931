# Detailed route
# The level's script reads the corners and sets signal_layers, clock_layers, hold_floor and clock_report first.
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# Route on the global routes' guides
# The thread count is pinned on the command line.
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1
extract_for_timing $::env(STAGE_OUT)_first.spef
report_stage route_first

# Mend hold on the extracted wires where it falls under the floor
# Only the nets that the new buffers touch are routed again.
set hold [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
if {$hold < $hold_floor} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_floor
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
}

# Count what the router left
set violations [detailed_route_num_drvs]
puts "router violations: $violations"
set file [open $reports/route_violations.rpt w]
puts $file "router violations: $violations"
close $file

# Save before extraction
# Extraction drops the router's patches, so the database is written first.
global_connect
write_db $::env(STAGE_OUT).odb

# Report timing on extracted wires
extract_for_timing $::env(STAGE_OUT).spef
report_stage route
$clock_report route
report_wire_length -summary -detailed_route > $reports/route_wires.rpt
if {$violations} {
  error "the router left $violations violations, see $reports/route_drc.rpt"
}
