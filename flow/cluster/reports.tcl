# Cluster reports after placement

# Report slack at both corners, with and without scan, under a stage's name
proc report_stage {stage} {
  set reports $::env(STAGE_REPORTS)
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }

  # Report the functional mode alone
  # The flow leaves the scan enable free, and its shift paths can hide the functional ones.
  set_case_analysis 0 [get_ports scan_en]
  foreach corner {slow fast} {
    lappend lines [format "%s %s, scan off: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
  unset_case_analysis [get_ports scan_en]

  # Count the top's own cells, slices aside and spares apart
  set cells 0
  set slvt 0
  set area 0.0
  set spares 0
  set spare_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[string match spare_* [$inst getName]]} {
      incr spares
      set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  lappend lines [format "%s: %d cells, %.1f um2 without taps, fillers, slices and spares, SLVT %.1f%%; spares %d cells, %.1f um2" \
    $stage $cells $area [expr {100.0 * $slvt / $cells}] $spares $spare_area]
  puts [join $lines \n]
  set file [open $reports/${stage}_summary.rpt w]
  puts $file [join $lines \n]
  close $file

  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
      -digits 1 > $reports/${stage}_${corner}_setup.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
      -digits 1 > $reports/${stage}_${corner}_hold.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_design_area > $reports/${stage}_area.rpt
}

# Arrival of a rising clock edge at a pin, midway between early and late
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Report the core clock's trunk: arrival at the slices' clock pins and at the top's registers
# The slices' own trees add their insertion delay behind their pins, so the top's registers should arrive that much
# after the slice pins.
proc report_clock_trunk {stage} {
  set reports $::env(STAGE_REPORTS)
  set slice_pins [get_pins -of_objects [get_cells [lmap inst [slice_instances] { $inst getName }]] -filter "name == core_clk"]
  set register_pins {}
  foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lappend register_pins $pin
    }
  }
  set lines {}
  foreach corner {slow fast} {
    set slices [lmap pin $slice_pins { clock_arrival $pin core_clk $corner }]
    set registers [lmap pin $register_pins { clock_arrival $pin core_clk $corner }]
    set slice_mean [expr {[tcl::mathop::+ {*}$slices] / [llength $slices]}]
    set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    lappend lines [format "%s %s: slice pins %.1f to %.1f ps (skew %.1f), %d top registers %.1f to %.1f ps (mean %.1f, skew %.1f), registers after slice pins %.1f ps" \
      $stage $corner [tcl::mathfunc::min {*}$slices] [tcl::mathfunc::max {*}$slices] \
      [expr {[tcl::mathfunc::max {*}$slices] - [tcl::mathfunc::min {*}$slices]}] [llength $registers] \
      [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $register_mean \
      [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}] [expr {$register_mean - $slice_mean}]]
  }
  puts [join $lines \n]
  set file [open $reports/${stage}_trunk.rpt w]
  puts $file [join $lines \n]
  close $file
  report_clock_skew > $reports/${stage}_skew.rpt
  report_clock_skew -hold >> $reports/${stage}_skew.rpt
}

# Extract the routed wires and hand them to the timer at both corners
# The kit has one set of extraction rules, so both corners read the same SPEF.
proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
