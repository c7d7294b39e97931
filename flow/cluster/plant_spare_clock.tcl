# Spare clock fault for the flow's own test
# Takes one spare flip-flop's clock pin off its group's tie net on the placed cluster, then runs the stage's
# constraint check, which must stop on the floating clock pin.
source [file join [file dirname [info script]] common.tcl]
load_stage
set block [ord::get_db_block]
set cut ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L" || ![string match spare_* [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] eq "NULL"} continue
  # The tie nets are dont_touch against the repairs
  [$iterm getNet] setDoNotTouch 0
  $iterm disconnect
  set cut [$inst getName]/CLK
  break
}
if {$cut eq ""} {
  error "no spare flip-flop with a connected clock pin"
}
puts "cut the spare clock pin $cut off its tie net"
check_constraints
