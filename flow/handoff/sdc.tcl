# Constraints of one mode and corner, as the timer holds them
source [file join [file dirname [info script]] design.tcl]

# Read the flow's constraints after the clock tree
# The port delays then count from the register chosen for its clock arrival.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

# Write the constraints as read
write_sdc -digits 6 $::env(HANDOFF_WORK).raw.sdc

# List the reference registers with their early and late arrivals
set raw [open $::env(HANDOFF_WORK).raw.sdc]
set text [read $raw]
close $raw
set table [open $::env(HANDOFF_WORK).tsv w]
set pins [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
foreach words $pins {
  regexp {\{([^\}]+)\}} $words -> name
  set pin [get_pins $name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    puts "handoff: no clock arrival at $name"
    exit 1
  }
  puts $table [join [list reference $name $early $late] \t]
  puts "handoff: reference $name, early $early, late $late"
}

# List the ports by direction
foreach port [all_inputs] {
  puts $table [join [list port [get_full_name $port] input] \t]
}
foreach port [all_outputs] {
  puts $table [join [list port [get_full_name $port] output] \t]
}
close $table
puts "handoff: [llength $pins] reference pins"
