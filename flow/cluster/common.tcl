# Cluster stage helpers

# Read settings and libraries
source [file join [file dirname [info script]] settings.tcl]
set build [file dirname $::env(STAGE_OUT)]
set reports $::env(STAGE_REPORTS)

proc read_libraries {} {
  global tech_lef cell_lefs slow_libs
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef $::env(CLUSTER_SLICE_LEF)
  foreach lib $slow_libs { read_liberty $lib }
  read_liberty $::env(CLUSTER_SLICE_LIB)
}

proc microns {value} {
  expr {double($value) / [[ord::get_db] getDbuPerMicron]}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db] getDbuPerMicron])}
}

proc slice_instances {} {
  global slice_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
      regexp {(\d+)\D*$} [$inst getName] -> number
      lappend found [list $number $inst]
    }
  }
  lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}

proc load_stage {} {
  read_libraries
  read_db $::env(STAGE_INPUT)
  read_sdc $::env(CLUSTER_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Read both corners for the stages after placement
# Each corner takes its own view of the slice; the top's repairs run against the slow and fast corners at once.
proc load_corners {{tree_built 1}} {
  global tech_lef cell_lefs slow_libs fast_libs
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef $::env(CLUSTER_SLICE_LEF)
  define_corners slow fast
  foreach lib [concat $slow_libs [list $::env(CLUSTER_SLICE_LIB)]] { read_liberty -corner slow $lib }
  foreach lib [concat $fast_libs [list $::env(CLUSTER_SLICE_FAST_LIB)]] { read_liberty -corner fast $lib }
  read_db $::env(STAGE_INPUT)
  set ::clock_tree_built $tree_built
  read_sdc $::env(CLUSTER_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::dont_use
}

proc save_stage {} {
  write_db $::env(STAGE_OUT).odb
  write_def $::env(STAGE_OUT).def
  puts "Wrote $::env(STAGE_OUT).odb"
}

# Fail on unconstrained endpoints and other gaps in the constraints
# Input ports that the logic never reads count as unconstrained endpoints to the timer; they are passed over. So is
# a register clock pin that the timer holds constant, such as a spare flip-flop's clock on its group's tie-low net,
# whatever its name; a clock pin that floats or is driven by logic is a gap.
proc check_constraints {} {
  set block [ord::get_db_block]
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
    set term [$block findBTerm $name]
    if {$term ne "NULL" && [$term getIoType] eq "INPUT" &&
        ([$term getNet] eq "NULL" || [[$term getNet] getITermCount] == 0)} continue
    lappend gaps $name
  }
  if {[llength $gaps]} {
    puts $text
    error "the constraints leave [llength $gaps] gaps, such as [lrange $gaps 0 4]"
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

# Fail on a supply pin off its net and on a grid with islands
proc check_supplies {block} {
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
    if {[catch {check_power_grid -net $net} message]} {
      error "supply net $net is cut: $message"
    }
  }
}
