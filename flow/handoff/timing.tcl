# Timing of one mode and corner from the hand-off views
source [file join [file dirname [info script]] design.tcl]
read_sdc $::env(HANDOFF_MODE_SDC)
set out $::env(HANDOFF_WORK)
file mkdir $out

# Time every endpoint
# Each endpoint keeps its worst path, with the start point, so that the port paths can be set against sign-off's.
set table [open $out/endpoints.tsv w]
foreach port [all_inputs] {
  puts $table [join [list port [get_full_name $port] input] \t]
}
foreach port [all_outputs] {
  puts $table [join [list port [get_full_name $port] output] \t]
}
foreach side {max min} check {setup hold} {
  set count($check) 0
  set excepted($check) 0
  set worst($check) ""
  set total($check) 0.0
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    set exception [expr {[$end is_path_delay] ? "max_delay" : "clock"}]
    puts $table [join [list $check $slack [get_full_name [get_property $end endpoint]] \
      [get_full_name [get_property $end startpoint]] $exception] \t]
    incr count($check)
    if {[$end is_path_delay]} {
      incr excepted($check)
    }
    if {$worst($check) eq "" || $slack < $worst($check)} {
      set worst($check) $slack
    }
    if {$slack < 0} {
      set total($check) [expr {$total($check) + $slack}]
    }
  }
}
close $table

# Write the summary
set summary [open $out/summary.txt w]
puts $summary "level $::env(HANDOFF_TOP)"
puts $summary "mode $::env(HANDOFF_MODE)"
puts $summary "corner $::env(HANDOFF_CORNER)"
puts $summary "constraints [file tail $::env(HANDOFF_MODE_SDC)]"
puts $summary "parasitics [file tail $::env(HANDOFF_SPEF)]"
foreach check {setup hold} {
  puts $summary [format "%s_wns_ps %.3f" $check $worst($check)]
  puts $summary [format "%s_tns_ps %.3f" $check $total($check)]
  puts $summary "${check}_endpoints $count($check)"
  puts $summary "${check}_excepted_endpoints $excepted($check)"
}
close $summary
puts "handoff: $::env(HANDOFF_TOP) $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER): setup WNS $worst(setup) ps,\
  hold WNS $worst(hold) ps, $count(setup) endpoints, $excepted(setup) under a max delay"

# Report the worst paths of a group, setup and hold
proc report_group {stream title args} {
  puts $stream "\n$title\n[string repeat = [string length $title]]"
  foreach side {max min} count {5 2} {
    with_output_to_variable text [list report_checks -path_delay $side -group_path_count $count \
      -endpoint_path_count 1 -format full -fields {fanout cap slew} -digits 1 {*}$args]
    puts $stream $text
  }
}

set paths [open $out/paths.rpt w]
puts $paths "Worst paths of $::env(HANDOFF_TOP), mode $::env(HANDOFF_MODE), corner $::env(HANDOFF_CORNER)"

# Register to register
report_group $paths "Register to register" -from [all_registers -clock_pins] -to [all_registers -data_pins]

# Ports
set inputs [all_inputs -no_clocks]
report_group $paths "Inputs" -from $inputs
report_group $paths "Outputs" -to [all_outputs]

# Clock-domain crossings
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch ne $capture} {
      report_group $paths "Crossing [get_name $launch] to [get_name $capture]" -from $launch -to $capture
    }
  }
}

# Legs to and from the hardened blocks
# The blocks are the instances of the master named by HANDOFF_BLOCK. Their pins are grouped by HANDOFF_LEGS, each
# a leg name and a pin pattern.
if {[info exists ::env(HANDOFF_BLOCK)] && $::env(HANDOFF_BLOCK) ne ""} {
  set blocks {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $::env(HANDOFF_BLOCK)} {
      lappend blocks $cell
    }
  }
  if {![llength $blocks]} {
    puts "handoff: no instance of $::env(HANDOFF_BLOCK)"
    exit 1
  }
  foreach {leg pattern} $::env(HANDOFF_LEGS) {
    set ins [get_pins -of_objects $blocks -filter "direction == input"]
    set outs [get_pins -of_objects $blocks -filter "direction == output"]
    set to [lsearch -all -inline -glob [lmap pin $ins { get_full_name $pin }] */$pattern]
    set from [lsearch -all -inline -glob [lmap pin $outs { get_full_name $pin }] */$pattern]
    if {![llength $to] && ![llength $from]} {
      puts "handoff: no pin of $::env(HANDOFF_BLOCK) matches $pattern"
      exit 1
    }
    if {[llength $from]} {
      report_group $paths "Leg $leg, from [llength $from] block pins" -from [get_pins $from]
    }
    if {[llength $to]} {
      report_group $paths "Leg $leg, to [llength $to] block pins" -to [get_pins $to]
    }
  }
}

# Clock latency
puts $paths "\nClock latency\n============="
with_output_to_variable text report_clock_latency
puts $paths $text
close $paths
puts "handoff: reports in $out"
