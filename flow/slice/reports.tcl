# Timing and size reports shared by the slice stages after placement

# Report slack at both corners, limits, cells and area under a stage's name
proc report_stage {stage} {
  set reports $::env(STAGE_REPORTS)
  set lines {}
  foreach corner {slow fast} {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    set setup_tns [sta::total_negative_slack -max -corner $corner]
    set hold_tns [sta::total_negative_slack -min -corner $corner]
    lappend lines [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
      $stage $corner $setup $setup_tns $hold $hold_tns]
  }

  # Report the functional mode alone
  # The flow leaves the scan enable free, and its paths into the clock gates can hide the functional ones.
  set_case_analysis 0 [get_ports scan_en]
  foreach corner {slow fast} {
    lappend lines [format "%s %s, scan off: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  unset_case_analysis [get_ports scan_en]

  # Count cells without taps and fillers, and the super-low Vt among them, spares apart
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
      set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  lappend lines [format "%s: %d cells, %.1f um2 without taps, fillers, banks and spares, SLVT %.1f%%; spares %d cells, %.1f um2" \
    $stage $cells $area [expr {100.0 * $slvt / $cells}] $spares $spare_area]
  puts [join $lines \n]
  set file [open $reports/${stage}_summary.rpt w]
  puts $file [join $lines \n]
  close $file

  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/${stage}_${corner}_setup.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/${stage}_${corner}_hold.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_design_area > $reports/${stage}_area.rpt
  report_cell_usage -verbose > $reports/${stage}_cells.rpt
}

# Report the clock tree: latency, skew and the slowest edge at a register's clock pin
# The pin slew is the worst over both corners, which is the slow one's.
proc report_clock_tree {stage} {
  set reports $::env(STAGE_REPORTS)
  report_clock_latency > $reports/${stage}_latency.rpt
  report_clock_skew > $reports/${stage}_skew.rpt
  report_clock_skew -hold >> $reports/${stage}_skew.rpt
  set slowest 0.0
  set where ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $slowest} {
      set slowest $slew
      set where [get_full_name $pin]
    }
  }
  set line [format "%s: clock pin slew at most %.1f ps, at %s" $stage $slowest $where]
  puts $line
  set file [open $reports/${stage}_clock.rpt w]
  puts $file $line
  close $file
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
