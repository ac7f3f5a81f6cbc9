# Top floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set row_height 0.27
set site_width 0.054
set grid_y 2.16

# Sum the top's own cell and SRAM areas
# Each plain flop counts at its scan twin's size, as in the cluster.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $BLOCK_NAMES} {
    continue
  }
  if {[regexp {^DFFHQN(x\d+)(_ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set master [$db findMaster SDFH$drive$suffix]
  }
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the strip
# The clusters stand on the band, so the core is a band and a cluster high.
# The top region west of them takes the top's cells at its utilization and its
# SRAMs, and the clusters follow at the channel pitch.
set clusters [insts_by_index tte_cluster cluster]
set cluster_master [$db findMaster tte_cluster]
set cluster_width [to_um [$cluster_master getWidth]]
set cluster_height [to_um [$cluster_master getHeight]]
set height [expr {ceil(($BAND_HEIGHT + $cluster_height) / $grid_y) * $grid_y}]
set region_width [expr {($cell_area / ($TOP_UTILIZATION / 100.0) + $sram_area) / $height}]
set region_width [expr {ceil($region_width / $site_width) * $site_width}]
set cluster_count [llength $clusters]
set clusters_width [expr {$cluster_count * $cluster_width + ($cluster_count - 1) * $CHANNEL_WIDTH}]
set width [expr {ceil(($region_width + $CHANNEL_WIDTH + $clusters_width) / $site_width) * $site_width}]
set core_lx $CORE_MARGIN
set core_ly $CORE_MARGIN
set core_ux [expr {$core_lx + $width}]
set core_uy [expr {$core_ly + $height}]
set die_ux [expr {$core_ux + $CORE_MARGIN}]
set die_uy [expr {$core_uy + $CORE_MARGIN}]
puts [format "floorplan: top cells %.1f um2, SRAMs %.1f um2, top region %.2f um, core %.2f x %.2f um" \
  $cell_area $sram_area $region_width $width $height]

initialize_floorplan -site $SITE -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(FLOW_DIR)/lib/tracks.tcl

# Place the clusters in a row on the band, the last flush with the east edge
# Their x stays on the M5 track pitch so that their pins meet the top's tracks.
set cluster_y [expr {$core_uy - $cluster_height}]
set band_uy $cluster_y
set index 0
foreach cluster $clusters {
  set x [expr {$core_ux - ($cluster_count - $index) * $cluster_width - ($cluster_count - 1 - $index) * $CHANNEL_WIDTH}]
  set x [expr {floor($x / 0.048) * 0.048}]
  place_macro -macro_name [$cluster getName] -location [list $x $cluster_y] -orientation R0
  $cluster setPlacementStatus FIRM
  incr index
}
set region_ux [expr {$core_lx + $region_width}]

# Stack the sample buffer SRAMs against the east side of the top region,
# pins facing west
# Stacked SRAMs stand SRAM_GAP apart, one M4 track step over the 0.072 um
# that M4 keeps between wide shapes, which their abutted obstructions break.
set buffers [insts_by_index $SAMPLE_BUFFER_MASTER bank]
set buffer_master [$db findMaster $SAMPLE_BUFFER_MASTER]
set buffer_width [to_um [$buffer_master getWidth]]
set buffer_height [to_um [$buffer_master getHeight]]
set buffer_x [expr {$region_ux - $buffer_width}]
set y [expr {$core_uy + $SRAM_GAP}]
foreach buffer $buffers {
  set y [expr {$y - $SRAM_GAP - $buffer_height}]
  place_macro -macro_name [$buffer getName] -location [list $buffer_x $y] -orientation R0
  $buffer setPlacementStatus FIRM
}

# Keep cells out of their pin escape area
set buffers_ly $y
create_blockage -region [list [expr {$buffer_x - $SRAM_PIN_HALO}] $buffers_ly $buffer_x $core_uy]

# Put the result queue on the north edge, midway to the west pins
set queues [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $RESULT_QUEUE_MASTER ? $inst : [continue]}
}]
if {[llength $queues] != 1} {
  error "expected one $RESULT_QUEUE_MASTER, found [llength $queues]"
}
set queue [lindex $queues 0]
set queue_master [$db findMaster $RESULT_QUEUE_MASTER]
set queue_x [expr {floor(($core_lx + $buffer_x - $SRAM_PIN_HALO) / 2.0)}]
set queue_y [expr {$core_uy - [to_um [$queue_master getHeight]]}]
place_macro -macro_name [$queue getName] -location [list $queue_x $queue_y] -orientation R0
$queue setPlacementStatus FIRM
create_blockage -region [list [expr {$queue_x - $SRAM_PIN_HALO}] $queue_y $queue_x $core_uy]

# Hold each band register stage under its own cluster
# The region takes the middle of the cluster's width, which leaves the band's
# ends free for the repeaters between the stages.
set scale [$block getDbUnitsPerMicron]
set stages {}
foreach inst [$block getInsts] {
  if {[regexp $BAND_STAGE_PATTERN [$inst getName]  -> index]} {
    dict lappend stages $index $inst
  }
}
if {[dict size $stages] != $cluster_count} {
  error "found band stages [dict keys $stages] for $cluster_count clusters"
}
dict for {index members} $stages {
  set cluster [lindex $clusters $index]
  set box [$cluster getBBox]
  set margin [expr {(1.0 - $BAND_REGION_SHARE) / 2.0 * $cluster_width}]
  set region [odb::dbRegion_create $block band_stage_$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[$box xMin] + round($margin * $scale)}] [expr {round($core_ly * $scale)}] \
    [expr {[$box xMax] - round($margin * $scale)}] [expr {round($band_uy * $scale)}]
  foreach inst $members {
    $region addInst $inst
  }
  puts "floorplan: band stage $index, [llength $members] cells under [$cluster getName]"
}

# Hold the result path in the south of the top region, between the band
# that brings the sums and the result queue
# Without it the placer spreads the adder tree along the band.
set unit_cells {}
set unit_area 0.0
foreach inst [$block getInsts] {
  if {[regexp $RESULT_PATH_PATTERN [$inst getName]]} {
    lappend unit_cells $inst
    set master [$inst getMaster]
    set unit_area [expr {$unit_area + [to_um [$master getWidth]] * [to_um [$master getHeight]] * 1.25}]
  }
}
set unit_ux [expr {$buffer_x - $SRAM_PIN_HALO}]
set unit_height [expr {ceil($unit_area / $RESULT_PATH_DENSITY / ($unit_ux - $core_lx) / $row_height) * $row_height}]
set region [odb::dbRegion_create $block result_path]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($core_lx * $scale)}] [expr {round($core_ly * $scale)}] \
  [expr {round($unit_ux * $scale)}] [expr {round(($core_ly + $unit_height) * $scale)}]
foreach inst $unit_cells {
  $region addInst $inst
}
puts [format "floorplan: result path, %d cells in the south %.2f um of the top region" [llength $unit_cells] $unit_height]

# Place the pins on the west edge, the clock in the middle
set centre [expr {$die_uy / 2.0}]
set north_ports {}
foreach pattern $PINS_NORTH_OF_CLOCK {
  lappend north_ports {*}[bus_ports $pattern]
}
set south_ports {}
foreach pattern $PINS_SOUTH_OF_CLOCK {
  lappend south_ports {*}[bus_ports $pattern]
}
set start [expr {$centre - $PIN_GAP - [llength $south_ports] * $PIN_STEP}]
place_port_row [lreverse $south_ports] west $PIN_LAYER $start $PIN_STEP
place_port_row [list $PIN_CLOCK] west $PIN_LAYER $centre $PIN_STEP
place_port_row $north_ports west $PIN_LAYER [expr {$centre + $PIN_GAP}] $PIN_STEP
set placed [expr {[llength $north_ports] + 1 + [llength $south_ports]}]
if {$placed != [llength [$block getBTerms]]} {
  error "placed $placed of [llength [$block getBTerms]] ports"
}

# Cut rows around the blocks and SRAMs and insert taps
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL -endcap_master $TAP_CELL \
  -halo_width_x $SRAM_PIN_HALO -halo_width_y $SRAM_ROW_HALO
