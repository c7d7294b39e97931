# Slice floorplan
source flow/slice/kit.tcl
source flow/slice/checks.tcl
check_constraints

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "netlist: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the outline
# The core holds cells and macros at 48%. The cluster is four slices and three 12 um channels wide with 5 um margins,
# and two slices and a 72 um spine high with 5 um margins, at 1.6 to 1; so a slice's width is 0.8 times its height
# plus 21.3 um.
set utilization 0.48
set margin 2.16
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set a 0.8
set b [expr {21.3 - 2 * $margin - 0.8 * 2 * $margin}]
set c [expr {-2 * $margin * (21.3 - 2 * $margin) - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set width [expr {0.8 * $height + 21.3}]
puts [format "outline at %.0f%%: %.3f x %.3f um, core %.1f um2" [expr {100 * $utilization}] $width $height $core_area]

# Take the stated outline
# The outline table (flow/outlines.txt) states each revision's outline; OUTLINE names the row. The release 1.0
# outline is the one sized above, rounded up to the grids; a derivative departs from the 48% start.
set outline_name $::env(OUTLINE)
set outline_row {}
set outline_file [open flow/outlines.txt]
foreach line [split [read $outline_file] \n] {
  if {[lindex $line 0] eq $outline_name} {
    set outline_row $line
  }
}
close $outline_file
if {$outline_row eq ""} {
  error "no outline $outline_name in flow/outlines.txt"
}
lassign $outline_row - width height banks
if {[info exists ::env(SLICE_OUTLINE)]} {
  lassign $::env(SLICE_OUTLINE) width height
}

# Round to the pin and row grids
# Widths are whole multiples of the sites and the M3 and M5 tracks, heights of two rows.
set width [expr {round($width / 0.432) * 0.432}]
set height [expr {round($height / 0.54) * 0.54}]
set row_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
puts [format "outline %s: %.3f x %.3f um, banks %s, %.1f%% of the core in cells and banks" $outline_name $width \
  $height $banks [expr {100 * ($cell_area + $macro_area) / $row_area}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the label banks
# The four SRAMs stand on the south edge, away from the spine, each with a 10 um channel on its pin side. Their pins
# land on M4 tracks when the row starts on a multiple of 2.16 um.
# row: in a row in the middle of the edge, pins west (release 1.0).
# split: two at each end of the edge, flush with the core's sides. The west pair is mirrored so that its pins face
# east; the inner bank of each pair then faces the logic band between the pairs directly, and the outer one reaches
# it through its channel, so the band beside the banks holds the logic that reads and writes them.
set macros [lsort -command {apply {{x y} {string compare [$x getName] [$y getName]}}} $macros]
set channel 10.0
set bank_width 16.72
set pitch [expr {$bank_width + $channel}]
set row_y [expr {ceil($margin / 2.16) * 2.16}]
set places {}
if {$banks eq "row"} {
  set row_width [expr {[llength $macros] * $pitch}]
  set row_x [expr {($width - $row_width) / 2 + $channel}]
  for {set index 0} {$index < [llength $macros]} {incr index} {
    lappend places [list [expr {$row_x + $index * $pitch}] R0]
  }
} elseif {$banks eq "split" && [llength $macros] == 4} {
  set right [expr {$width - $margin - $bank_width}]
  set places [list [list $margin MY] [list [expr {$margin + $pitch}] MY] \
    [list [expr {$right - $pitch}] R0] [list $right R0]]
} else {
  error "no bank arrangement $banks for [llength $macros] banks"
}
foreach inst $macros place $places {
  lassign $place x orient
  set x [expr {$margin + round(($x - $margin) / 0.432) * 0.432}]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $row_y]
  $inst setPlacementStatus FIRM
  puts [format "bank %s at %.3f %.3f %s" [$inst getName] $x $row_y $orient]
}
check_macros $block

# Place the pins on the spine edge
# Every signal pin sits on the north edge, grouped by interface from west to east as the spine runs: command bus and
# random bits at the west, clock, reset and scan in the middle, then the exchange, then records and colors, which
# the spine merges at its east end.
set interfaces {
  {cmd_slice cmd_valid cmd_config cmd_data cmd_label cmd_window_free cmd_landed cmd_landed_tag cmd_idle cmd_stalled}
  {rand_valid rand_ready rand_data}
  {core_rst_n scan_en scan_in core_clk scan_out}
  {xin_valid xin_label xin_tag}
  {xout_valid xout_ready xout_label xout_tag xout_mask}
  {rec_valid rec_ready rec_data rec_last}
  {color_valid color_ready color_data}
}
set ordered {}
set placed {}
foreach interface $interfaces {
  set group {}
  foreach port $interface {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[regexp "^${port}(\\\[(\\d+)\\\])?\$" $name -> - bit]} {
        lappend bits [list [expr {$bit eq "" ? 0 : $bit}] $name]
        lappend placed $name
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend group [lindex $bit 1]
    }
  }
  lappend ordered $group
}
set strays {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    lappend strays [$bterm getName]
  }
}
if {[llength $strays]} {
  error "ports outside every interface: [lrange $strays 0 9]"
}

# Spread the pins over the edge on M5 tracks
# Interfaces are parted by a gap of four pin pitches.
set pin_count [llength [concat {*}$ordered]]
set gap 4
set span [expr {$width - 2 * $margin - 4.0}]
set pin_pitch [expr {floor($span / ($pin_count + $gap * ([llength $ordered] - 1)) / 0.048) * 0.048}]
if {$pin_pitch < 0.096} {
  error "the north edge has no room for $pin_count pins"
}
set x [expr {$margin + 2.0 + 0.012}]
set x [expr {floor($x / 0.048) * 0.048 + 0.012}]
foreach group $ordered {
  foreach name $group {
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$height - 0.096}]] -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
  set x [expr {$x + $gap * $pin_pitch}]
}
puts [format "pins: %d on the north edge at %.3f um" $pin_count $pin_pitch]

# Cut the rows around the banks and insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x 1.0 -halo_width_y 1.0

# Report and save
report_design_area
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
