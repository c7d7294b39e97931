# Hand-off views of a level
# One corner a session: with several loaded, the fast view takes the slow corner's clock-to-output.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(VIEW_MACRO_LEFS)] {
  read_lef $lef
}
foreach liberty [concat $::env(VIEW_LIB_FILES) $::env(VIEW_MACRO_LIBS)] {
  read_liberty $liberty
}
read_db $::env(STAGE_INPUT)

# Read the constraints without the port drivers
# A driving cell on the clock port would count its delay into every arc of the view.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# Write the timing view and log its clock latency
write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(VIEW_TOP) $::env(VIEW_OUT).lib
report_clock_latency

# Write the abstract with the signal and supply pins
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
