# ECO 1 final database from the spliced routes
source flow/cluster/common.tcl
source flow/cluster/reports.tcl

# Read both corners and the spliced DEF
# The layout tool reads a DEF where the cluster's stages read a database, so the corners are read here as there.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $::env(CLUSTER_SLICE_LEF)
define_corners slow fast
foreach lib [concat $slow_libs [list $::env(CLUSTER_SLICE_LIB)]] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs [list $::env(CLUSTER_SLICE_FAST_LIB)]] { read_liberty -corner fast $lib }
read_def $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
global_connect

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

# Check the routes
drt::check_drc -output_file $reports/eco_drc.rpt
set file [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {$violations} {
  error "the ECO's layout has $violations routing violations, see $reports/eco_drc.rpt"
}

# Check supplies and constraints
check_supplies $block
check_constraints

# Save the database, the DEF and the netlist
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
write_verilog -include_pwr_gnd $::env(STAGE_OUT)_power.v

# Report the final timing, and the paths through the new nets
extract_for_timing $::env(STAGE_OUT).spef
report_stage final
report_clock_trunk final
set eco_nets [get_nets eco1_*]
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -through $eco_nets -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $reports/eco_${corner}_setup.rpt
  report_checks -corner $corner -path_delay min -through $eco_nets -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $reports/eco_${corner}_hold.rpt
}
