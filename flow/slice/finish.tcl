# Slice fill and final database
set ::clock_tree_built 1
source flow/slice/corners.tcl
source flow/slice/checks.tcl
source flow/slice/reports.tcl
set reports $::env(STAGE_REPORTS)

# Fill the rows
# Plain fillers in each Vt, since a gap takes the implant of the cells beside it; decap cells laid after routing can
# break spacing to the wires.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set clock_report report_clock_tree
source flow/finish.tcl
