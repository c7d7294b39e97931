# Spare cell groups

# Cells of one group, in the order they stand in the row, and the tie that holds each input
# A NAND or AOI held high and a NOR or XOR held low can each serve as an inverter once one input is rewired.
# Every input is on the group's tie net, the flip-flop's and the clock gate's clock pins included, which the kit's
# LEF marks USE CLOCK: they stay low, off every tree, and the timer holds them constant.
set spare_prefix spare_

# Grid pitch of each level in microns, x then y, on the site and row grids
# Each gives about 2% of the level's standard-cell area in spares. The top's rows fill a spine about 70 um high, a
# third of which the keep-out splits, so its grid is fine in y and coarse in x.
set spare_pitch {slice {12.96 12.96} cluster {20.304 10.8}}
set spare_mix {
  NAND2x1_ASAP7_75t_L  nand2 2 high
  NOR2x1_ASAP7_75t_L   nor2  2 low
  INVx2_ASAP7_75t_L    inv   2 low
  AOI21x1_ASAP7_75t_L  aoi21 1 high
  OAI21x1_ASAP7_75t_L  oai21 1 low
  XOR2x1_ASAP7_75t_L   xor2  1 high
  BUFx2_ASAP7_75t_L    buf   1 low
  TIEHIx1_ASAP7_75t_L  high  1 -
  TIELOx1_ASAP7_75t_L  low   1 -
  SDFHx1_ASAP7_75t_L   flop  1 low
  ICGx1_ASAP7_75t_L    gate  1 low
}

# Return the group's width in database units
proc spare_group_width {} {
  global spare_mix
  set width 0
  foreach {master_name kind count tie} $spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cell $master_name is not in the libraries"
    }
    incr width [expr {$count * [$master getWidth]}]
  }
  return $width
}

# Return the group's area in square microns
proc spare_group_area {} {
  global spare_mix
  set area 0.0
  foreach {master_name kind count tie} $spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    set area [expr {$area + $count * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Return the group origins of a grid over the rows
# The grid starts half a pitch in from the core's lower left corner. A point is kept where one row holds the whole
# group, and moved left onto the site grid inside that row if the group would run past its end. A row segment that
# no grid column crosses, such as one in a bank's pin channel, takes one group at its middle on each grid row. With
# skip_split set, rows that share their height with another row, which the floorplan splits at the keep-out and at
# the pin edges, hold no group, nor do rows within half a pitch of them. The top's global route is tightest just
# north of the keep-out (116% of what the detailed router can fill), so no group goes there.
proc spare_grid {block pitch_x pitch_y skip_split} {
  set core [$block getCoreArea]
  set width [spare_group_width]
  set rows_at [dict create]
  foreach row [$block getRows] {
    dict lappend rows_at [[$row getBBox] yMin] $row
  }
  set step_x [ord::microns_to_dbu $pitch_x]
  set step_y [ord::microns_to_dbu $pitch_y]

  # Find the heights of the split rows
  set split {}
  dict for {row_y rows} $rows_at {
    if {[llength $rows] > 1} {
      lappend split $row_y
    }
  }
  set points {}
  for {set y [expr {[$core yMin] + $step_y / 2}]} {$y < [$core yMax]} {incr y $step_y} {
    if {$skip_split && [llength $split] &&
        [tcl::mathfunc::min {*}[lmap row_y $split { expr {abs($row_y - $y)} }]] < $step_y / 2} continue
    dict for {row_y rows} $rows_at {
      foreach row $rows {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax]} continue
        set site [[$row getSite] getWidth]
        set columns {}
        for {set x [expr {[$core xMin] + $step_x / 2}]} {$x < [$core xMax]} {incr x $step_x} {
          if {$x >= [$box xMin] && $x < [$box xMax]} {
            lappend columns $x
          }
        }
        if {![llength $columns]} {
          set columns [list [expr {([$box xMin] + [$box xMax] - $width) / 2}]]
        }
        foreach x $columns {
          set origin [expr {[$box xMin] + max(0, $x - [$box xMin]) / $site * $site}]
          if {$origin + $width > [$box xMax]} {
            set origin [expr {[$box xMin] + ([$box xMax] - $width - [$box xMin]) / $site * $site}]
          }
          if {$origin < [$box xMin]} continue
          lappend points [list $origin [$box yMin] [$row getOrient]]
        }
      }
    }
  }
  return $points
}

# Count the grid's groups that start in a box's rows and reach into it
proc spare_points_inside {points x1 y1 x2 y2} {
  set width [spare_group_width]
  set count 0
  foreach point $points {
    lassign $point x y
    if {$y >= $y1 && $y < $y2 && $x < $x2 && $x + $width > $x1} {
      incr count
    }
  }
  return $count
}

# Place the groups, with their ties, at the grid's points
# A group that starts inside an exclusive region's box, or runs into it, is moved inside and joins the region's group,
# since the legalizer moves every other cell out of such a region. Gates and ties are kept from the repairs by
# dont_touch; flip-flops and clock gates are left free of it, since the tree builder stops on a dont_touch register.
proc place_spare_groups {block pitch_x pitch_y skip_split {region_group ""}} {
  global spare_prefix spare_mix
  set width [spare_group_width]
  set points [spare_grid $block $pitch_x $pitch_y $skip_split]
  set fence ""
  if {$region_group ne ""} {
    set fence [lindex [[$region_group getRegion] getBoundaries] 0]
  }
  set index 0
  set in_fence 0
  set cells 0
  foreach point $points {
    lassign $point x y orient
    set join 0
    if {$fence ne "" && $y >= [$fence yMin] && $y < [$fence yMax] && $x < [$fence xMax] && $x + $width > [$fence xMin]} {
      set join 1
      if {$x < [$fence xMin]} {
        set x [$fence xMin]
      } elseif {$x + $width > [$fence xMax]} {
        set site [expr {[ord::microns_to_dbu 0.054]}]
        set x [expr {[$fence xMin] + ([$fence xMax] - $width - [$fence xMin]) / $site * $site}]
      }
    }
    set group_name [format "%sg%03d" $spare_prefix $index]
    set ties [dict create]
    foreach {kind master_name} {high TIEHIx1_ASAP7_75t_L low TIELOx1_ASAP7_75t_L} {
      set net [odb::dbNet_create $block ${group_name}_${kind}_net]
      $net setSigType SIGNAL
      dict set ties $kind $net
    }

    # Set the cells side by side in the row
    set left $x
    foreach {master_name kind count tie} $spare_mix {
      set master [[ord::get_db] findMaster $master_name]
      for {set copy 0} {$copy < $count} {incr copy} {
        set name [expr {$count > 1 ? "${group_name}_$kind$copy" : "${group_name}_$kind"}]
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        incr left [$master getWidth]
        incr cells
        if {$join} {
          $region_group addInst $inst
        }
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
          set iterm [$inst findITerm [$mterm getName]]
          if {[$mterm getIoType] eq "OUTPUT"} {
            if {$tie eq "-"} {
              $iterm connect [dict get $ties $kind]
            }
            continue
          }
          # The clock pins stay low whatever the cell's other inputs hold
          set level [expr {[$mterm getName] eq "CLK" ? "low" : $tie}]
          $iterm connect [dict get $ties $level]
        }
        if {![regexp {^(SDF|ICG)} $master_name]} {
          $inst setDoNotTouch 1
        }
      }
    }
    dict for {kind net} $ties {
      $net setDoNotTouch 1
    }
    incr in_fence $join
    incr index
  }
  puts [format "spare groups: %d (%d in the fenced region), %d cells, %.1f um2, pitch %.3f x %.3f um" \
    $index $in_fence $cells [expr {$index * [spare_group_area]}] $pitch_x $pitch_y]
  return $index
}
