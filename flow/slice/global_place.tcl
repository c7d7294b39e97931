# Slice global placement and scan stitch
source flow/slice/kit.tcl
source flow/slice/checks.tcl

# Fence the hash engines by the spine edge
# The engines read little but the label and tweak and give 65 bits back, so they sit in a band under the north edge,
# with a strip above them for the port registers, issue and assembly. The flat netlist names only their registers,
# so the band also takes the logic in front of them, traced back to the next register or port. The band is sized
# for 60% density, and is at most 90 um wide for each engine, centred on the edge: a round's wires reach across
# the whole state, so a single engine stretched over the full width in an 18 um band overflowed the horizontal
# tracks.
set core [$block getCoreArea]
set engine_cells {}
set pending {}
foreach inst [$block getInsts] {
  if {[string match *u_engine* [$inst getName]]} {
    lappend pending $inst
  }
}
set seen [dict create]
while {[llength $pending]} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen [$inst getName]]} continue
  dict set seen [$inst getName] 1
  lappend engine_cells $inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      set source [$driver getInst]
      if {[$driver isOutputSignal] && ![regexp {^(DFF|SDF|ICG|fakeram)} [[$source getMaster] getName]]} {
        lappend pending $source
      }
    }
  }
}
set engine_area 0.0
foreach inst $engine_cells {
  set master [$inst getMaster]
  set engine_area [expr {$engine_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set engines [llength [lsort -unique [regexp -all -inline {g_engine\\?\[\d+\\?\]} [lmap inst $engine_cells { $inst getName }]]]]
if {[llength $engine_cells]} {
  set port_strip [ord::microns_to_dbu 10.8]
  set site_width [ord::microns_to_dbu 0.054]
  set band_width [expr {min([$core dx], [ord::microns_to_dbu [expr {90.0 * max($engines, 1)}]])}]
  set band_width [expr {$band_width / $site_width * $site_width}]
  set band_height [ord::microns_to_dbu [expr {$engine_area / 0.6 / [ord::dbu_to_microns $band_width]}]]
  set row_height [ord::microns_to_dbu 0.54]
  set band_height [expr {($band_height / $row_height + 1) * $row_height}]
  set top [expr {[$core yMax] - $port_strip}]
  set left [expr {[$core xMin] + ([$core dx] - $band_width) / 2 / $site_width * $site_width}]

  # Size the band for its spare groups too
  # The spares that the grid puts in the band join the engines' group, so the band holds both at 60%.
  set band_spares 0
  if {$::env(SPARES) eq "on"} {
    source flow/spares.tcl
    set spare_points [spare_grid $block {*}[dict get $spare_pitch slice] 0]
    for {set round 0} {$round < 3} {incr round} {
      set band_spares [spare_points_inside $spare_points $left [expr {$top - $band_height}] [expr {$left + $band_width}] $top]
      set band_area [expr {$engine_area + $band_spares * [spare_group_area]}]
      set band_height [ord::microns_to_dbu [expr {$band_area / 0.6 / [ord::dbu_to_microns $band_width]}]]
      set band_height [expr {($band_height / $row_height + 1) * $row_height}]
    }
  }
  set region [odb::dbRegion_create $block engines]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left [expr {$top - $band_height}] [expr {$left + $band_width}] $top
  set group [odb::dbGroup_create $region engines]
  foreach inst $engine_cells {
    $group addInst $inst
  }
  puts [format "engine band: %d engines, %d cells, %.1f um2, %d spare groups, %.2f x %.2f um" $engines \
    [llength $engine_cells] $engine_area $band_spares [ord::dbu_to_microns $band_width] [ord::dbu_to_microns $band_height]]
}

# Place for timing and routes
set_routing_layers -signal M2-M6 -clock M4-M6
# The density is the outline's (flow/outlines.txt). On the derivative outline, 0.6 packed the cells above the banks'
# inner corners and left the first global route two M2 edges over; at 0.55 it routed with no overflow.
set density {}
set outline_file [open flow/outlines.txt]
foreach line [split [read $outline_file] \n] {
  if {[lindex $line 0] eq $::env(OUTLINE)} {
    set density [lindex $line 8]
  }
}
close $outline_file
if {$density eq ""} {
  error "no placement density for the outline in flow/outlines.txt"
}

# Leave room for the spare groups, which come in after global placement and take 2% of the cells' area
# At the outline's own density the groups' neighbours, pushed aside by legalization, left one to two M2 edges over at
# the first global route, in the engine band and beside the east banks' pin edge.
if {$::env(SPARES) eq "on"} {
  set density [expr {$density * 0.98}]
}
global_placement -timing_driven -routability_driven -density $density

# Stitch the scan chains by location, one for each scan input port
set scan_plan [list core_clk [llength [get_ports scan_in*]]]
source flow/scan_stitch.tcl
set chain_file [open $::env(STAGE_OUT).chains w]
puts $chain_file [join $chain_report \n]
close $chain_file

# Repair slew, load and fan-out, the scan enable's tree among them
estimate_parasitics -placement
repair_design
report_worst_slack -max
report_tns

# Check and save
global_connect
check_constraints
check_supplies $block 0
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v

# Write a netlist without scan outputs for the equivalence check
# The RTL ties the scan outputs low and the stitch drives them, so they leave the comparison on both sides.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(STAGE_OUT)_equiv.v
