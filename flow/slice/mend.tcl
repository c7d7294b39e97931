# Slice setup mending on the routed layout
set ::clock_tree_built 1
source flow/slice/corners.tcl
source flow/slice/checks.tcl
source flow/slice/reports.tcl
set reports $::env(STAGE_REPORTS)

# Read the routed wires' parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_SPEF)
}

# Swap low-Vt cells on the worst functional paths for their super-low-Vt twins
# A twin has the same outline and pins, so every route stands. Sign-off has read the slice's functional setup up to
# 10 ps away from the flow's own figure, so paths under 10 ps at the slow corner are mended. A round that leaves hold
# under the route stage's 6 ps floor at either corner is taken back, and the stage stops there.
set_case_analysis 0 [get_ports scan_en]
set setup_floor 10
set hold_floor 6
set swaps {}
for {set round 1} {$round <= 20} {incr round} {
  set worst [sta::worst_slack -max -corner slow]
  if {$worst >= $setup_floor} break
  set round_swaps {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
                      -slack_max $setup_floor] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] && [get_property $pin direction] eq "output"} {
        set inst [$block findInst [get_full_name $cell]]
        set master [[$inst getMaster] getName]
        if {[regexp {^(.+)_ASAP7_75t_L$} $master -> base] && ![regexp {^(SDF|DFF|ICG|TIE)} $base] &&
            [[ord::get_db] findMaster ${base}_ASAP7_75t_SL] ne "NULL" && [$inst getName] ni $round_swaps} {
          lappend round_swaps [$inst getName]
          replace_cell [$inst getName] ${base}_ASAP7_75t_SL
        }
      }
    }
  }
  if {![llength $round_swaps]} break
  set hold [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
  if {$hold < $hold_floor} {
    foreach name $round_swaps {
      set inst [$block findInst $name]
      regexp {^(.+)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base
      replace_cell $name ${base}_ASAP7_75t_L
    }
    puts [format "mend round %d: hold %.1f ps under the floor, %d swaps taken back" $round $hold [llength $round_swaps]]
    break
  }
  lappend swaps {*}$round_swaps
  puts [format "mend round %d: setup WNS %.1f ps before, %d cells swapped to SLVT" $round $worst [llength $round_swaps]]
}
set worst [sta::worst_slack -max -corner slow]
unset_case_analysis [get_ports scan_en]
set report [open $reports/mend.rpt w]
puts $report [format "setup WNS %.1f ps at the slow corner with scan off after %d swaps to SLVT" $worst [llength $swaps]]
foreach name $swaps {
  puts $report "$name [[[$block findInst $name] getMaster] getName]"
}
close $report
puts [format "mend: %d cells swapped, setup WNS %.1f ps at the slow corner with scan off" [llength $swaps] $worst]

# Save
write_db $::env(STAGE_OUT).odb
