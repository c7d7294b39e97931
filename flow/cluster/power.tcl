# Cluster power grid and bumps
source [file join [file dirname [info script]] common.tcl]
load_stage
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set floorplan [read [open $build/floorplan.txt]]
lassign [lmap value [lrange [lindex [regexp -inline {keepout_um ([^\n]+)} $floorplan] 1] 0 3] { expr {$value} }] \
  keepout_x1 keepout_y1 keepout_x2 keepout_y2
lassign [lmap value [lrange [lindex [regexp -inline {railcut_um ([^\n]+)} $floorplan] 1] 0 3] { expr {$value} }] \
  cut_x1 cut_y1 cut_x2 cut_y2
if {![info exists cut_y2] || $cut_y2 eq ""} {
  error "the floorplan record gives no rail cut"
}
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the bump array
# The array is centred on the keep-out, so the keep-out sits in the middle of one bump cell and no bump lands on it.
set keepout_cx [expr {($keepout_x1 + $keepout_x2) / 2}]
set keepout_cy [expr {($keepout_y1 + $keepout_y2) / 2}]
set first_x [expr {fmod($keepout_cx - $bump_pitch / 2, $bump_pitch)}]
set first_y [expr {fmod($keepout_cy - $bump_pitch / 2, $bump_pitch)}]
set reach [expr {$bump_pad / 2 + 2.0}]
while {$first_x < $reach} { set first_x [expr {$first_x + $bump_pitch}] }
while {$first_y < $reach} { set first_y [expr {$first_y + $bump_pitch}] }
set bump_columns {}
for {set x $first_x} {$x <= $die_width - $reach} {set x [expr {$x + $bump_pitch}]} { lappend bump_columns $x }
set bump_rows {}
for {set y $first_y} {$y <= $die_height - $reach} {set y [expr {$y + $bump_pitch}]} { lappend bump_rows $y }

# Define the cluster grid
# Offsets give the centre line of the first strap; the second net follows at width plus spacing.
define_pdn_grid -name cluster -voltage_domains CORE
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12 -spacing 0.072 -pitch $spine_strap_pitch -offset 0.3
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch $spine_strap_pitch -offset 0.513
add_pdn_stripe -grid cluster -layer M7 -width $m7_strap_width -spacing 0.8 -pitch $m7_strap_pitch -offset 1.0
add_pdn_stripe -grid cluster -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing -pitch $m8_strap_pitch \
  -offset [expr {$m8_strap_width / 2}]

# Run the M9 mesh under the bump columns
# The bumps form a checkerboard, so every column carries both nets. Each column has a VDD strap west of its centre
# line and a VSS strap east of it, and every bump pad covers one whole strap of its own net.
set quarter [expr {$m9_strap_pitch / 4}]
set vdd_x [expr {fmod([lindex $bump_columns 0] - $quarter, $m9_strap_pitch)}]
set vss_x [expr {fmod([lindex $bump_columns 0] + $quarter, $m9_strap_pitch)}]
add_pdn_stripe -grid cluster -layer M9 -nets VDD -width $m9_strap_width -pitch $m9_strap_pitch -offset $vdd_x
add_pdn_stripe -grid cluster -layer M9 -nets VSS -width $m9_strap_width -pitch $m9_strap_pitch -offset $vss_x

# Connect the layers
# V6 and above need a wider cut pitch than the default arrays for the kit's spacing rules. The wide M8 and M9
# crossings take a sparse array, which still gives each crossing about 40 cuts.
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid cluster -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch [list $m9_cut_pitch $m9_cut_pitch]

# Land the M7 straps on the slices
# The spine's M5 and M6 straps stop short of the slices, whose own M6 straps end at their edges.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -halo [lrepeat 4 $slice_halo] \
  -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# Widen the keep-out to the floorplan's rail cut while the grid is built
# pdngen ends its straps up to 0.3 um inside a routing obstruction and cuts its rails one M1 spacing short of it, so
# it sees copies of the rail cut less that spacing on every side: its rails then end on the rail cut's edges, where
# the floorplan's rows end, and its straps stay clear of the keep-out. The copies go again once the grid stands; the
# keep-out's own obstructions stay as they are.
set rail_spacing [[$tech findLayer M1] getSpacing]
set widened {}
foreach name $keepout_layers {
  lappend widened [odb::dbObstruction_create $block [$tech findLayer $name] \
    [expr {[dbu $cut_x1] + $rail_spacing}] [expr {[dbu $cut_y1] + $rail_spacing}] \
    [expr {[dbu $cut_x2] - $rail_spacing}] [expr {[dbu $cut_y2] - $rail_spacing}]]
}
pdngen
foreach obstruction $widened {
  odb::dbObstruction_destroy $obstruction
}

# Find the M9 straps of each net
set m9 [$tech findLayer M9]
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      lappend straps($net_name) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
    }
  }
}

# Place the bumps as M9 pins
# The grid's own pins at the die edge go first, so that the supply enters at the bumps alone. A bump's pin is drawn
# on its net's strap under the pad, since the pad itself is the package's and the router takes a pin without metal
# for a fault.
set bumps 0
set dropped 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
    $term setIoType INOUT
    $term setSigType [$net getSigType]
  }
  foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
  set sources($net_name) {}
}
set half [expr {$bump_pad / 2}]
set column 0
foreach x $bump_columns {
  set row 0
  foreach y $bump_rows {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    incr row
    if {$x + $half > $keepout_x1 && $x - $half < $keepout_x2 && $y + $half > $keepout_y1 && $y - $half < $keepout_y2} {
      incr dropped
      continue
    }
    set under {}
    foreach strap $straps($net_name) {
      lassign $strap x1 y1 x2 y2
      if {$x1 < $x - $half || $x2 > $x + $half || $y1 > $y - $half || $y2 < $y + $half} continue
      lappend under $strap
      foreach step {-1 0 1} {
        lappend sources($net_name) [format {["M9", %.3f, %.3f]} [expr {($x1 + $x2) / 2}] [expr {$y + $step * $feed_step}]]
      }
    }
    if {$under eq ""} {
      error "the $net_name bump at [format {%.3f %.3f} $x $y] um covers no whole M9 strap of its net"
    }
    set strap [lindex $under 0]
    set pin [odb::dbBPin_create [$block findBTerm $net_name]]
    odb::dbBox_create $pin $m9 [dbu [lindex $strap 0]] [dbu [expr {$y - $half}]] [dbu [lindex $strap 2]] [dbu [expr {$y + $half}]]
    $pin setPlacementStatus FIRM
    incr bumps
  }
  incr column
}
puts "Placed $bumps bumps at [format %.1f $bump_pitch] um, dropped $dropped over the keep-out"

# Record the feed points for sign-off
# A bump feeds the M9 strap under its pad along the pad's length, so the strap gets three points on its centre line,
# at the bump's height and a feed step above and below it.
set report [open $reports/bump_sources.toml w]
puts $report "# Generated by make bumps-cluster from the cluster's power grid: each bump's feed points on the M9 straps under it"
puts $report {[power]}
foreach net_name {VDD VSS} {
  puts $report "sources.$net_name = \[\n  [join $sources($net_name) ",\n  "],\n\]"
}
close $report
puts "Feed points: [llength $sources(VDD)] on VDD, [llength $sources(VSS)] on VSS"
save_stage
