# Spare cell groups

# Groups stand on a coarse grid over the standard-cell area, and one more
# for every SPARE_DENSE_CELLS cells of the control logic, at the centres of
# its cells as global placement leaves them (specification, Spare cells). Every cell
# is dont_touch and named from SPARE_PREFIX at the top of the hierarchy, so
# that no live register can match it. The detailed placement that follows
# legalizes them.
set block [ord::get_db_block]
set db [ord::get_db]
set scale [$block getDbUnitsPerMicron]

# Collect the rectangles that no group may take
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($SPARE_MACRO_HALO * $scale)}]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set joinable {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set join 0
    foreach pattern $SPARE_REGIONS {
      if {[string match $pattern [$region getName]]} {
        set join 1
      }
    }
    if {$join} {
      lappend joinable [list $region $rect]
    } else {
      lappend blocked $rect
    }
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Return the region that a group's footprint at a point joins, NULL for
# none, or an empty string where the footprint is not in the rows and clear
# A group may stand in a fence of the level's logic, as its member, but not
# across a fence's edge.
proc spare_site {x y} {
  global blocked joinable rows SPARE_FOOTPRINT scale
  lassign $SPARE_FOOTPRINT width height
  set lx [expr {$x - round($width * $scale / 2)}]
  set ux [expr {$x + round($width * $scale / 2)}]
  set ly [expr {$y - round($height * $scale / 2)}]
  set uy [expr {$y + round($height * $scale / 2)}]
  set covered 0
  foreach row $rows {
    lassign $row rlx rly rux ruy
    if {$lx >= $rlx && $ux <= $rux && $ruy > $ly && $rly < $uy} {
      incr covered [expr {min($ruy, $uy) - max($rly, $ly)}]
    }
  }
  if {$covered < $uy - $ly} {
    return ""
  }
  foreach box $blocked {
    lassign $box blx bly bux buy
    if {$lx < $bux && $ux > $blx && $ly < $buy && $uy > $bly} {
      return ""
    }
  }
  foreach entry $joinable {
    lassign $entry region box
    lassign $box blx bly bux buy
    if {$lx >= $blx && $ux <= $bux && $ly >= $bly && $uy <= $buy} {
      return $region
    }
    if {$lx < $bux && $ux > $blx && $ly < $buy && $uy > $bly} {
      return ""
    }
  }
  return NULL
}

# Find the control cells
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set points {}
foreach inst [$block getInsts] {
  if {[regexp $SPARE_DENSE_PATTERN [string map {"\\" ""} [$inst getName]]]} {
    lappend points [$inst getLocation]
  }
}
set control_cells [llength $points]
if {!$control_cells} {
  error "spares: no cell matches the control-logic pattern $SPARE_DENSE_PATTERN"
}

# Lay out the group sites, the coarse grid first
set coarse [expr {round($SPARE_PITCH * $scale)}]
set sites {}
for {set j 0} {$core_ly + ($j + 1) * $coarse <= [$core yMax]} {incr j} {
  for {set i 0} {$core_lx + ($i + 1) * $coarse <= [$core xMax]} {incr i} {
    set x [expr {$core_lx + $i * $coarse + $coarse / 2}]
    set y [expr {$core_ly + $j * $coarse + $coarse / 2}]
    set region [spare_site $x $y]
    if {$region ne ""} {
      lappend sites [list coarse $x $y $region]
    }
  }
}
set coarse_sites [llength $sites]

# Split the control cells into one cluster per SPARE_DENSE_CELLS cells
# Lloyd's iterations from centres spread along the cells in x order give
# each cluster's centre, which takes a group.
set count [expr {max(1, round(double($control_cells) / $SPARE_DENSE_CELLS))}]
set points [lsort -integer -index 0 $points]
set centres {}
for {set k 0} {$k < $count} {incr k} {
  lappend centres [lindex $points [expr {($k * $control_cells + $control_cells / 2) / $count}]]
}
for {set round 0} {$round < 40} {incr round} {
  set sums [lrepeat $count {0 0 0}]
  foreach point $points {
    lassign $point px py
    set best 0
    set best_distance -1
    set k 0
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {abs($px - $cx) + abs($py - $cy)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
      incr k
    }
    lassign [lindex $sums $best] sx sy sn
    lset sums $best [list [expr {$sx + $px}] [expr {$sy + $py}] [expr {$sn + 1}]]
  }
  set moved {}
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $sums $k] sx sy sn
    lappend moved [expr {$sn ? [list [expr {$sx / $sn}] [expr {$sy / $sn}]] : [lindex $centres $k]}]
  }
  if {$moved eq $centres} {
    break
  }
  set centres $moved
}

# Put a group at each centre, or at the nearest clear point within 5 um
set dense_lost 0
foreach centre [lsort -integer -index 1 [lsort -integer -index 0 $centres]] {
  lassign $centre cx cy
  set found 0
  for {set ring 0} {$ring <= 20 && !$found} {incr ring} {
    set step [expr {round(0.25 * $ring * $scale)}]
    foreach {dx dy} [list 0 0 $step 0 -$step 0 0 $step 0 -$step $step $step -$step -$step $step -$step -$step $step] {
      set region [spare_site [expr {$cx + $dx}] [expr {$cy + $dy}]]
      if {$region ne ""} {
        lappend sites [list dense [expr {$cx + $dx}] [expr {$cy + $dy}] $region]
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr dense_lost
  }
}

# Make each group with its own tie cells
# Inputs named A go to the high tie and all others to the low one.
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set spare_insts {}
set spare_area 0.0
set group 0
foreach site $sites {
  lassign $site kind x y region
  set tag [format "%sg%03d" $SPARE_PREFIX $group]
  set high [odb::dbNet_create $block ${tag}_high]
  set low [odb::dbNet_create $block ${tag}_low]
  set cells [list tiehi $SPARE_TIE_HIGH tielo $SPARE_TIE_LOW {*}$SPARE_GROUP]
  lassign $SPARE_FOOTPRINT width
  set cursor [expr {$x - round($width * $scale / 4)}]
  set lane 0
  foreach {function master_name} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${tag}_$function]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        $iterm connect [expr {[string match A* $pin] ? $high : $low}]
      } elseif {[$iterm isOutputSignal] && $function eq "tiehi"} {
        $iterm connect $high
      } elseif {[$iterm isOutputSignal] && $function eq "tielo"} {
        $iterm connect $low
      }
    }
    $inst setLocation $cursor [expr {$y - $row_height + $lane * $row_height}]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [$master getWidth]}]
    if {$cursor > $x + round($width * $scale / 4) && !$lane} {
      set lane 1
      set cursor [expr {$x - round($width * $scale / 4)}]
    }
    $inst setDoNotTouch 1
    if {$region ne "NULL"} {
      $region addInst $inst
    }
    lappend spare_insts $inst
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($scale * $scale)}]
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  incr group
}
global_connect

# Report the plan as built
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / double($scale * $scale)}]
}
set logic_area [expr {$logic_area - $spare_area}]
puts [format "spares: %d groups, %d on the %.1f um grid and %d at the centres of the control logic, %d cells" \
  $group $coarse_sites $SPARE_PITCH [expr {$group - $coarse_sites}] [llength $spare_insts]]
puts "spares: $control_cells control cells match $SPARE_DENSE_PATTERN, one group for $SPARE_DENSE_CELLS, $dense_lost without a clear site"
puts [format "spares: %.1f um2, %.2f%% of the %.1f um2 of logic cells" $spare_area \
  [expr {100.0 * $spare_area / $logic_area}] $logic_area]
