# Slice power grid
source flow/slice/kit.tcl
source flow/slice/checks.tcl

# Join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rails, straps and supply pins
# M1 and M2 follow the rows; M5 runs north to south and M6 east to west, and the M6 straps reach the outline as the
# slice's supply pins, where the cluster's M7 straps land on them.
define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary

# A strap pair at each row end beside a bank
# The rows stop one halo from each bank, and the 5.4 um strap pitch can leave up to 5 um of rail beyond the last
# strap there: at the banks' pin edges, where the hold buffers of the bank inputs crowd, the rail ends drew their
# current through that hang and the slice's drop reached 0.66% against its 0.6% share. A VSS and VDD strap pair
# just inside each such row end takes their current straight up. The floorplan cuts the rows at the same halo.
set bank_halo 1.0
set core [$block getCoreArea]
set pair_width [expr {0.12 + 0.072 + 0.12}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  set west_end [expr {[ord::dbu_to_microns [$box xMin]] - $bank_halo}]
  set east_start [expr {[ord::dbu_to_microns [$box xMax]] + $bank_halo}]
  set offsets {}
  if {$west_end - [ord::dbu_to_microns [$core xMin]] > 2 * $pair_width} {
    lappend offsets [expr {$west_end - 0.1 - $pair_width + 0.06 - [ord::dbu_to_microns [$core xMin]]}]
  }
  if {[ord::dbu_to_microns [$core xMax]] - $east_start > 2 * $pair_width} {
    lappend offsets [expr {$east_start + 0.1 + 0.06 - [ord::dbu_to_microns [$core xMin]]}]
  }
  foreach offset $offsets {
    set offset [expr {round($offset / 0.002) * 0.002}]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset -number_of_straps 1
    puts [format "row-end strap pair beside %s at %.3f um from the core's west edge" [$inst getName] $offset]
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Banks
# The SRAMs' supply runs on M4 across each macro, so the M5 straps above them take it down.
define_pdn_grid -name banks -voltage_domains Core -macro -cells fakeram_256x128 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}
pdngen

# Check and save
check_supplies $block
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
