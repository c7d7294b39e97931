# Fill and final database
# The level's script reads the corners and sets block, filler_cells and clock_report first.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Check that every signal net with two pins or more has wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets have no wires: [lrange $unrouted 0 9]"
}

# Check the routes after the fill
drt::check_drc -output_file $reports/final_drc.rpt
set file [open $reports/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {$violations} {
  error "the final layout has $violations routing violations, see $reports/final_drc.rpt"
}

# Check supplies and constraints
check_supplies $block
check_constraints

# Save the database, the DEF and the netlist
# Extraction drops the router's patches, so these are written first.
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
write_verilog -include_pwr_gnd $::env(STAGE_OUT)_power.v

# Report the final timing on extracted wires
extract_for_timing $::env(STAGE_OUT).spef
report_stage final
$clock_report final
