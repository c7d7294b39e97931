# Checks shared by the slice stages

# Fail on unconstrained endpoints and other gaps in the constraints
# A register clock pin that the timer holds constant, such as a spare flip-flop's clock on its group's tie-low net,
# is passed over, whatever its name; a clock pin that floats or is driven by logic is a gap.
proc check_constraints {} {
  with_output_to_variable text { check_setup -verbose }
  set gaps {}
  set unclocked 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {[string match Warning:* $name]} {
      set unclocked [string match "*unclocked register/latch pin*" $name]
      continue
    }
    if {$name eq ""} continue
    if {$unclocked && [held_constant $name]} continue
    lappend gaps $name
  }
  if {[llength $gaps]} {
    puts $text
    error "the constraints leave endpoints unconstrained or clocks missing: [llength $gaps] such as [lrange $gaps 0 4]"
  }
}

# Return whether the timer holds a pin at a constant 0 or 1
proc held_constant {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return 0
  }
  return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

# Fail on a macro off the core, off the site grid, on another one or not fixed
proc check_macros {block} {
  set core [$block getCoreArea]
  set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
  set macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] {}]
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
      lappend faults "$name is off the site grid"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {, }]"
  }
  puts "macros legal: [llength $macros]"
}

# Fail on a supply pin off its net and on a grid with islands
# Before legalization the cells stand off the rails, so only the grid itself is checked.
proc check_supplies {block {legal 1}} {
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      error "supply net $net is cut: $message"
    }
  }
}
