# ECO 1 netlist edit on the routed cluster
source flow/cluster/common.tcl
load_corners
set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)

# Note every instance's cell and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Connect a pin to a net, made if it does not exist, and note both nets as changed
# The spares and their ties are dont_touch against the repairs, which also bars rewiring them.
set changed [dict create]
proc rewire {inst_name pin net_name} {
  global block changed
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO plan names a missing instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO plan names a missing pin $inst_name/$pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed $net_name 1
}

# Apply the plan
set plan [open $::env(ECO_PLAN)]
set spares {}
set rewired 0
foreach line [split [read $plan] \n] {
  set words [regexp -inline -all {\S+} $line]
  if {![llength $words] || [string match #* [lindex $words 0]]} continue
  switch [lindex $words 0] {
    spare {
      lassign $words - inst output_pin output
      rewire $inst $output_pin $output
      foreach {pin net} [lrange $words 4 end] {
        rewire $inst $pin $net
      }
      lappend spares $inst
    }
    rewire {
      lassign $words - inst pin old new
      set iterm [[$block findInst $inst] findITerm $pin]
      if {[[$iterm getNet] getName] ne $old} {
        error "ECO plan expects $inst/$pin on $old, the layout has [[$iterm getNet] getName]"
      }
      rewire $inst $pin $new
      incr rewired
    }
    default {
      error "ECO plan line not understood: $line"
    }
  }
}
close $plan
puts "ECO 1: [llength $spares] spares used ([join $spares {, }]), $rewired inputs rewired"

# Check that no cell was added, removed, moved, turned or resized
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    puts "added: $name"
    incr faults
  } elseif {[dict get $before $name] ne $now} {
    puts "changed: $name from [dict get $before $name] to $now"
    incr faults
  }
}
if {$faults || [llength [$block getInsts]] != [dict size $before]} {
  error "the ECO changed $faults cells and left [llength [$block getInsts]] of [dict size $before]"
}

# Take the wires off every changed net, to be routed again
set file [open $::env(STAGE_OUT).nets w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $file $name
  puts "changed net $name: [$net getITermCount] pins"
}
close $file
puts "ECO 1: [dict size $changed] nets to route"

# Save the patched database, its DEF and its netlist
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
