# Route of changed nets on a held layout
# The other nets are held as special wiring, which the router neither moves nor routes again.
source [file join [file dirname [info script]] .. cluster settings.tcl]
set reports $::env(STAGE_REPORTS)
file mkdir $reports
set started [clock milliseconds]
set step_started $started

# Time each step
proc report_step {step} {
  set now [clock milliseconds]
  puts [format "eco: %s done in %.1f s" $step [expr {($now - $::step_started) / 1000.0}]]
  set ::step_started $now
}

# Read the kit and the patched layout
# A DEF is read, not a database, and it carries no route guides, because old guides stop the router once the top
# layer is lowered.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $::env(CLUSTER_SLICE_LEF)
read_def $::env(STAGE_INPUT)
set block [ord::get_db_block]
report_step "read [file tail $::env(STAGE_INPUT)]"

# Read the changed nets, one name a line as the DEF spells it
# A net that the edit left with one pin or none stays without wiring.
set file [open $::env(ECO_NETS)]
set changed {}
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the design"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "changed net $name is a supply or special net"
  }
  if {[$net getWire] ne "NULL"} {
    error "changed net $name still has wiring"
  }
  set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
  if {$pins < 2} {
    puts "eco: changed net $name has fewer than two pins ($pins) and stays without wiring"
    continue
  }
  dict set changed $name $net
}
close $file
if {![dict size $changed]} {
  error "$::env(ECO_NETS) names no net with two pins or more"
}
puts "eco: [dict size $changed] changed nets to route: [join [dict keys $changed] " "]"

# Hold every other routed net as special wiring
# The wire is detached, not destroyed, and attached again before the DEF is written, so the held nets are written
# back exactly as they were read.
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held {}
set unrouted {}
set shape_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $changed $name]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[$net getITermCount] + [$net getBTermCount] >= 2} {
      lappend unrouted $name
    }
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes {}
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
      lappend shapes "[$via getName] $x $y"
    } else {
      set layer [$shape getTechLayer]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      odb::dbSBox_create $swire $layer {*}$box NONE
      lappend shapes "[$layer getName] $box"
    }
  }
  incr shape_count [llength $shapes]
  $wire detach
  $net setSpecial
  dict set held $name [list $net $wire [join [lsort $shapes] ,]]
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets besides the changed ones have no wiring: [lrange $unrouted 0 9]"
}
puts "eco: [dict size $held] nets held with $shape_count shapes"
report_step "hold"

# Route the changed nets on the given layers
set layers [expr {[info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : "M2-M4"}]
lassign [split $layers -] bottom_layer top_layer
set_routing_layers -signal $layers -clock $layers
global_route -guide_file $reports/eco_route.guide -verbose
report_step "global route on $layers"
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set violations [detailed_route_num_drvs]
report_step "detailed route"

# Route again from the wires left where pins stand close together
# The router's rounds can stop with a few end-of-line faults between a spare's pins; a second call goes on from
# those wires and most often closes them.
for {set call 2} {$violations && $call <= 3} {incr call} {
  puts "eco: $violations violations left, detailed route call $call"
  detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  set violations [detailed_route_num_drvs]
  report_step "detailed route call $call"
}

# Release the held nets beside the violations left, then route them and the changed nets again
# Pins that the held wiring crowds can leave end-of-line faults that no further call closes. A held net with metal
# within 0.3 um of a fault, on its layer or a layer next to it, is then routed again with the changed nets, all from
# scratch, if its wiring stays on the ECO's layers and it carries no clock.
set release_margin [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
set bottom_level [[[ord::get_db_tech] findLayer $bottom_layer] getRoutingLevel]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set released {}
if {$violations} {
  set file [open $reports/eco_route_drc.rpt]
  set windows {}
  set units [$block getDbUnitsPerMicron]
  foreach {- x1 y1 x2 y2 layer} [regexp -all -inline -line \
      {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} [read $file]] {
    lappend windows [list [expr {round($x1 * $units) - $release_margin}] [expr {round($y1 * $units) - $release_margin}] \
      [expr {round($x2 * $units) + $release_margin}] [expr {round($y2 * $units) + $release_margin}] \
      [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]]
  }
  close $file
  foreach {name record} $held {
    lassign $record net wire
    if {[$net getSigType] eq "CLOCK"} continue
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {$clocked} continue
    set near 0
    set outside 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set level [[$via getTopLayer] getRoutingLevel]
          set low_level [[$via getBottomLayer] getRoutingLevel]
        } else {
          set level [[$box getTechLayer] getRoutingLevel]
          set low_level $level
        }
        if {$level > $top_level || ($low_level < $bottom_level && $low_level > 1)} { set outside 1 }
        foreach window $windows {
          lassign $window wx1 wy1 wx2 wy2 fault_level
          if {$low_level > $fault_level + 1 || $level < $fault_level - 1} continue
          if {[$box xMin] <= $wx2 && [$box xMax] >= $wx1 && [$box yMin] <= $wy2 && [$box yMax] >= $wy1} { set near 1 }
        }
      }
    }
    if {$near && !$outside} { lappend released $name }
  }
  puts "eco: [llength $windows] violations left; releasing [llength $released] held nets beside them: [join $released " "]"
  foreach name $released {
    lassign [dict get $held $name] net wire
    odb::dbSWire_destroy [lindex [$net getSWires] 0]
    $net clearSpecial
    odb::dbWire_destroy $wire
    dict unset held $name
    dict set changed $name $net
  }
  foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  if {[llength $released]} {
    global_route -guide_file $reports/eco_route.guide -verbose
    detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
      -top_routing_layer $top_layer -verbose 1
    set violations [detailed_route_num_drvs]
    report_step "detailed route with [llength $released] released nets"
    for {set call 2} {$violations && $call <= 3} {incr call} {
      puts "eco: $violations violations left, detailed route call $call with the released nets"
      detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
      set violations [detailed_route_num_drvs]
      report_step "detailed route call $call with the released nets"
    }
  }
}

# Write the lists of routed and released nets for the splice
set file [open $::env(STAGE_OUT).nets w]
foreach name [lsort [dict keys $changed]] { puts $file $name }
close $file
set file [open $::env(STAGE_OUT).released w]
foreach name [lsort $released] { puts $file $name }
close $file

# List the faults of one routed net: pins that its metal does not join, and wiring above the top layer
proc net_faults {net top_level} {
  set boxes {}
  set node 0
  set pins {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $node]
    }
    lappend pins $node "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    incr node
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $node]
      }
    }
    lappend pins $node "PIN [$bterm getName]"
    incr node
  }
  set high {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] $node]
        if {[$layer getRoutingLevel] > $top_level} {
          dict set high [$layer getName] 1
        }
      }
    } else {
      set layer [$shape getTechLayer]
      lappend boxes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $node]
      if {[$layer getRoutingLevel] > $top_level} {
        dict set high [$layer getName] 1
      }
    }
    incr node
  }

  # Join the nodes whose boxes touch on one layer
  for {set i 0} {$i < $node} {incr i} {
    set parent($i) $i
  }
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] layer xl yl xh yh a
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] other_layer other_xl other_yl other_xh other_yh b
      if {$layer ne $other_layer || $other_xl > $xh || $other_xh < $xl || $other_yl > $yh || $other_yh < $yl} continue
      while {$parent($a) != $a} { set a $parent($a) }
      while {$parent($b) != $b} { set b $parent($b) }
      set parent($b) $a
    }
  }
  set apart {}
  set root {}
  foreach {pin pin_name} $pins {
    while {$parent($pin) != $pin} { set pin $parent($pin) }
    if {$root eq ""} {
      set root $pin
    } elseif {$pin != $root} {
      lappend apart $pin_name
    }
  }

  set faults {}
  if {[llength $apart]} {
    lappend faults "[llength $apart] pins apart from the first ([lrange $apart 0 4])"
  }
  if {[dict size $high]} {
    lappend faults "wiring on [dict keys $high], above the top layer"
  }
  return $faults
}

# Fail on a violation, on an unrouted or open changed net, or on wiring above the top layer
set faults 0
foreach {name net} $changed {
  if {[$net getWire] eq "NULL"} {
    puts "eco: changed net $name is left unrouted"
    incr faults
    continue
  }
  foreach fault [net_faults $net $top_level] {
    puts "eco: changed net $name: $fault"
    incr faults
  }
}
puts "eco: router violations: $violations"
if {$violations} {
  error "the router left $violations violations, see $reports/eco_route_drc.rpt"
}
if {$faults} {
  error "the changed nets have $faults faults"
}
report_step "check of the changed nets"

# Check that the held shapes are untouched, then give the nets their own wires back
set moved {}
foreach {name record} $held {
  lassign $record net wire signature
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes "[$via getName] [$box getViaXY]"
      } else {
        lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  if {[join [lsort $shapes] ,] ne $signature || [llength [$net getSWires]] != 1 || [$net getWire] ne "NULL"} {
    lappend moved $name
    continue
  }
  odb::dbSWire_destroy [lindex [$net getSWires] 0]
  $net clearSpecial
  $wire attach $net
}
if {[llength $moved]} {
  error "the router changed [llength $moved] held nets: [lrange $moved 0 9]"
}
report_step "release of the held nets"

# Check the rules around the new wiring
# The router saw the other nets as special wiring, so the window is checked again with every net in its own
# wiring, as the DEF will have it.
set xs {}
set ys {}
foreach net [dict values $changed] {
  set box [[$net getWire] getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
drt::check_drc -box $window -output_file $reports/eco_drc.rpt
set file [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "eco: violations in the window $window: $violations"
if {$violations} {
  error "the layout has $violations violations around the changed nets, see $reports/eco_drc.rpt"
}
report_step "rule check around the changed nets"

# Write the result
write_def $::env(STAGE_OUT).def
report_step "write [file tail $::env(STAGE_OUT)].def"
puts [format "eco: routed [dict size $changed] nets on $layers in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
