# Cluster floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# Sum the cell and macro areas
# Each plain flop counts at its scan twin's size, because the swap that follows
# the floorplan grows them and the start utilization should hold for it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x\d+)(_ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set master [$db findMaster SDFH$drive$suffix]
  }
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core
set banks [insts_by_index $BANK_MASTER bank]
set bank_master [$db findMaster $BANK_MASTER]
set bank_width [to_um [$bank_master getWidth]]
set bank_height [to_um [$bank_master getHeight]]
set per_column [expr {[llength $banks] / 2}]
set column_height [expr {$per_column * $bank_height + ($per_column - 1) * $BANK_GAP}]
set core_area [expr {$cell_area / ($CORE_UTILIZATION / 100.0) + $macro_area}]
set width [expr {sqrt($core_area / $CORE_ASPECT_RATIO)}]
set height [expr {$core_area / $width}]

# Keep the rows under each bank column tall enough for taps
if {$height < $column_height + $MIN_TAP_ROW_HEIGHT} {
  set height [expr {$column_height + $MIN_TAP_ROW_HEIGHT}]
  set width [expr {$core_area / $height}]
}

# Snap to sites and to 2.16 um, where rows and M4 tracks meet, so that banks
# stacked from the top edge land on both.
set site_width 0.054
set grid_y 2.16
set height [expr {ceil($height / $grid_y) * $grid_y}]
set width [expr {ceil($core_area / $height / $site_width) * $site_width}]
# A speed grade keeps a released die: CORE_SIZE, where set, gives the core's
# width and height in um, and the utilization follows from the cells.
if {[info exists CORE_SIZE]} {
  lassign $CORE_SIZE width height
}
set core_lx $CORE_MARGIN
set core_ly $CORE_MARGIN
set core_ux [expr {$core_lx + $width}]
set core_uy [expr {$core_ly + $height}]
set die_ux [expr {$core_ux + $CORE_MARGIN}]
set die_uy [expr {$core_uy + $CORE_MARGIN}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * $cell_area / ($width * $height - $macro_area)}]]

initialize_floorplan -site $SITE -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(FLOW_DIR)/lib/tracks.tcl

# Place the banks in two columns from the top edge, pins facing the centre
# Stacked banks stand BANK_GAP apart, one M4 track step over the 0.072 um
# that M4 keeps between wide shapes. Abutted, the M4 obstructions of two
# banks break that rule, and so does the lowest pin of a bank, 0.048 um above
# its edge, against the obstruction of the bank below.
set index 0
foreach bank $banks {
  set column [expr {$index / $per_column}]
  set row [expr {$index % $per_column}]
  set y [expr {$core_uy - ($row + 1) * $bank_height - $row * $BANK_GAP}]
  if {$column == 0} {
    place_macro -macro_name [$bank getName] -location [list $core_lx $y] -orientation MY
  } else {
    place_macro -macro_name [$bank getName] -location [list [expr {$core_ux - $bank_width}] $y] -orientation R0
  }
  $bank setPlacementStatus FIRM
  incr index
}

# Keep cells out of the pin escape areas
set column_ly [expr {$core_uy - $column_height}]
set west_edge [expr {$core_lx + $bank_width}]
set east_edge [expr {$core_ux - $bank_width}]
create_blockage -region [list $west_edge $column_ly [expr {$west_edge + $BANK_PIN_HALO}] $core_uy]
create_blockage -region [list [expr {$east_edge - $BANK_PIN_HALO}] $column_ly $east_edge $core_uy]

# Leave whitespace beside the arbiters for the B-stepping gates
# The strips start clear of the row end caps, which may not lie under them.
set west_strip [expr {$west_edge + $BANK_PIN_HALO + $ECO_STRIP_GAP}]
set east_strip [expr {$east_edge - $BANK_PIN_HALO - $ECO_STRIP_GAP}]
create_blockage -region [list $west_strip $column_ly [expr {$west_strip + $ECO_STRIP_WIDTH}] $core_uy] \
  -max_density $ECO_STRIP_DENSITY
create_blockage -region [list [expr {$east_strip - $ECO_STRIP_WIDTH}] $column_ly $east_strip $core_uy] \
  -max_density $ECO_STRIP_DENSITY

# Hold the lane request registers in a strip level with the middle of the
# bank columns, which keeps every lane-to-bank path of the node loop short.
# The placer keeps other cells out of a region, so the strip is sized to the
# registers alone.
set requests {}
set request_area 0.0
foreach inst [$block getInsts] {
  if {[regexp $LANE_REQUEST_PATTERN [$inst getName]]} {
    lappend requests $inst
    set master [$inst getMaster]
    set request_area [expr {$request_area + [to_um [$master getWidth]] * [to_um [$master getHeight]] * 1.25}]
  }
}
if {[llength $requests] == 0} {
  error "no lane request register matches $LANE_REQUEST_PATTERN"
}
set strip_lx [expr {$west_strip + $ECO_STRIP_WIDTH}]
set strip_ux [expr {$east_strip - $ECO_STRIP_WIDTH}]
set row_height 0.27
set strip_height [expr {ceil($request_area / $LANE_REQUEST_DENSITY / ($strip_ux - $strip_lx) / $row_height) * $row_height}]
set middle_y [expr {round(($core_uy - $column_height / 2.0) / $row_height) * $row_height}]
set region [odb::dbRegion_create $block lane_requests]
$region setRegionType INCLUSIVE
set scale [$block getDbUnitsPerMicron]
odb::dbBox_create $region [expr {round($strip_lx * $scale)}] [expr {round(($middle_y - $strip_height / 2) * $scale)}] \
  [expr {round($strip_ux * $scale)}] [expr {round(($middle_y + $strip_height / 2) * $scale)}]
foreach inst $requests {
  $region addInst $inst
}
puts [format "floorplan: %d lane request registers held in a %.2f um strip at the column middle" \
  [llength $requests] $strip_height]

# Place the pins on the south edge, the clock in the middle
set centre [expr {$die_ux / 2.0}]
set west_ports {}
foreach pattern $PINS_WEST_OF_CLOCK {
  lappend west_ports {*}[bus_ports $pattern]
}
set east_ports {}
foreach pattern $PINS_EAST_OF_CLOCK {
  lappend east_ports {*}[bus_ports $pattern]
}
set start [expr {$centre - $PIN_GAP - [llength $west_ports] * $PIN_STEP}]
place_port_row $west_ports south $PIN_LAYER $start $PIN_STEP
place_port_row [list $PIN_CLOCK] south $PIN_LAYER $centre $PIN_STEP
place_port_row $east_ports south $PIN_LAYER [expr {$centre + $PIN_GAP}] $PIN_STEP
set placed [expr {[llength $west_ports] + 1 + [llength $east_ports]}]
if {$placed != [llength [$block getBTerms]]} {
  error "placed $placed of [llength [$block getBTerms]] ports"
}

# Cut rows around the banks and insert taps
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL -endcap_master $TAP_CELL \
  -halo_width_x $BANK_PIN_HALO -halo_width_y $BANK_ROW_HALO
