# Routed level for the timer

# Read the views
# The macros come in by their LEF as blocks, so that the clock arrival at the registers leaves their pins out, as at
# sign-off.
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach liberty $::env(HANDOFF_LIBS) {
  read_liberty $liberty
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# Annotate the parasitics
read_spef $::env(HANDOFF_SPEF)
puts "handoff: $::env(HANDOFF_TOP) read with [file tail $::env(HANDOFF_SPEF)]"
