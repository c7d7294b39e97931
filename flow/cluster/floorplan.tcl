# Cluster floorplan
source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_libraries
read_verilog $::env(CLUSTER_NETLIST)
link_design gce_cluster
read_sdc $::env(CLUSTER_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use

# Size the outline from the slice
set block [ord::get_db_block]
set slice [[ord::get_db] findMaster $slice_master]
set slice_width [microns [$slice getWidth]]
set slice_height [microns [$slice getHeight]]
set site_width 0.054
set row_height 0.27
proc snap {value grid} { expr {round($value / $grid) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
set columns {}
for {set column 0} {$column < 4} {incr column} {
  lappend columns [snap [expr {$edge_margin + $column * ($slice_width + $channel_width)}] $site_width]
}
set die_width [snap_up [expr {[lindex $columns 3] + $slice_width + $edge_margin}] $site_width]
set south_y [snap $edge_margin $row_height]
set spine_low [snap_up [expr {$south_y + $slice_height}] $row_height]
set spine_high [snap [expr {$spine_low + $spine_height}] $row_height]
set north_y $spine_high
set die_height [snap_up [expr {$north_y + $slice_height + $edge_margin}] $row_height]
puts [format "Slice %.3f x %.3f um, cluster %.3f x %.3f um (aspect %.2f), spine %.3f to %.3f um" \
  $slice_width $slice_height $die_width $die_height [expr {$die_width / $die_height}] $spine_low $spine_high]

# Hold the outline to the stated one
# The outline table (flow/outlines.txt) states the cluster's outline for each revision; OUTLINE names the row.
set outline_name $::env(OUTLINE)
set stated {}
set outline_file [open flow/outlines.txt]
foreach line [split [read $outline_file] \n] {
  if {[lindex $line 0] eq $outline_name} {
    set stated [lrange $line 4 5]
  }
}
close $outline_file
if {$stated eq "" || abs($die_width - [lindex $stated 0]) > 0.0015 || abs($die_height - [lindex $stated 1]) > 0.0015} {
  error [format "the cluster outline %.3f x %.3f um is not the stated outline %s (%s)" $die_width $die_height \
    $outline_name [expr {$stated eq "" ? "not in flow/outlines.txt" : [join $stated " x "]}]]
}
puts [format "Outline %s: cluster %.3f x %.3f um as stated" $outline_name $die_width $die_height]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site $site
source $platform/openRoad/make_tracks.tcl

# Place the slices in two rows
# The north row is mirrored about the x axis so that every slice's pins face the spine.
foreach inst [slice_instances] {
  regexp {(\d+)\D*$} [$inst getName] -> number
  set column [expr {$number % 4}]
  if {$number < 4} {
    place_macro -macro_name [$inst getName] -location [list [lindex $columns $column] $south_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list [lindex $columns $column] $north_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# Keep rows in the spine only, clear of the slices' pin edges
# The global router's gcells along a pin edge lie mostly over the slice, where M1 to M6 are blocked, so the spine's
# outer rows stay empty and leave the few tracks there to the pins' wires.
set row_low [expr {$spine_low + $pin_edge_band - 1e-3}]
set row_high [expr {$spine_high - $pin_edge_band + 1e-3}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] < $row_low || [microns [$box yMax]] > $row_high} {
    odb::dbRow_destroy $row
  }
}

# Block the monitor keep-out
# Each edge is rounded outward to its grid, so that the box holds the whole square at its stated centre.
set keepout_x [expr {$die_width / 3.0}]
set keepout_y [expr {$spine_low + 0.75 * ($spine_high - $spine_low)}]
set keepout [list [snap_down [expr {$keepout_x - $keepout_size / 2}] $site_width] \
  [snap_down [expr {$keepout_y - $keepout_size / 2}] $row_height] \
  [snap_up [expr {$keepout_x + $keepout_size / 2}] $site_width] \
  [snap_up [expr {$keepout_y + $keepout_size / 2}] $row_height]]
lassign [lmap value $keepout { dbu $value }] x1 y1 x2 y2
set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
foreach name $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] $x1 $y1 $x2 $y2
}
puts "Keep-out [format {%.3f %.3f %.3f %.3f} {*}$keepout] um"

# Split the rows at the rail cut
# The grid cuts the rails over the keep-out and its margin, which reaches rows that do not touch the keep-out. One
# rectangle gives both cuts: the keep-out widened by the margin, out to the site grid in x and to the middle of a row
# in y. The power step cuts the rails at its edges, and no row site stands inside it, so no cell sits on a row
# whose rails are cut.
set rail_cut [list [expr {floor(([lindex $keepout 0] - $rail_cut_margin) / $site_width + 1e-6) * $site_width}] \
  [expr {(floor(([lindex $keepout 1] - $rail_cut_margin) / $row_height - 0.5 + 1e-6) + 0.5) * $row_height}] \
  [expr {ceil(([lindex $keepout 2] + $rail_cut_margin) / $site_width - 1e-6) * $site_width}] \
  [expr {(ceil(([lindex $keepout 3] + $rail_cut_margin) / $row_height + 0.5 - 1e-6) - 0.5) * $row_height}]]
lassign [lmap value $rail_cut { dbu $value }] cut_x1 cut_y1 cut_x2 cut_y2
puts "Rail cut [format {%.3f %.3f %.3f %.3f} {*}$rail_cut] um"
set split 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cut_y1 || [$box yMin] >= $cut_y2} continue
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set row_site [$row getSite]
  set step [$row getSpacing]
  set left_sites [expr {($cut_x1 - [lindex $origin 0]) / $step}]
  set right_sites [expr {([$box xMax] - $cut_x2) / $step}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $row_site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $left_sites $step
  odb::dbRow_create $block ${name}_east $row_site $cut_x2 [lindex $origin 1] $orient HORIZONTAL $right_sites $step
  incr split
}
puts "Split $split rows at the rail cut"

# Insert taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# Record the floorplan
set report [open $build/floorplan.txt w]
puts $report [format "slice_um %.3f %.3f" $slice_width $slice_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "spine_um %.3f %.3f" $spine_low $spine_high]
puts $report [format "keepout_um %.3f %.3f %.3f %.3f" {*}$keepout]
puts $report [format "railcut_um %.3f %.3f %.3f %.3f" {*}$rail_cut]
puts $report "columns_um $columns"
puts $report [format "rows_um %.3f %.3f" $south_y $north_y]
close $report
save_stage
