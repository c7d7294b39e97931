# Slice detailed route
set ::clock_tree_built 1
source flow/slice/corners.tcl
source flow/slice/checks.tcl
source flow/slice/reports.tcl
set reports $::env(STAGE_REPORTS)

# Route on M2 to M6 and mend hold under 6 ps
# The cluster's flat timing reads hold inside a block 4 to 6 ps worse than the block alone.
set signal_layers M2-M6
set clock_layers M4-M6
set hold_floor 6
set clock_report report_clock_tree
source flow/route.tcl
