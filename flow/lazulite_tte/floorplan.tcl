# Top floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# Apply the router settings of this level
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}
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
# A speed grade keeps a released die: REGION_WIDTH, where set, gives the top
# region's width in um, and the utilization follows from the cells.
if {[info exists REGION_WIDTH]} {
  set region_width $REGION_WIDTH
}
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

# Put the sample buffer SRAMs on the north edge, pins facing each other
# Even samples go to one SRAM and odd ones to the other over one write bus,
# and both feed one read mux. With the pin edges across a channel, that bus and
# that mux stand between them and no sample bit crosses an SRAM. The west one
# is mirrored.
set buffers [insts_by_index $SAMPLE_BUFFER_MASTER bank]
if {[llength $buffers] != 2} {
  error "expected two $SAMPLE_BUFFER_MASTER, found [llength $buffers]"
}
lassign $buffers west_buffer east_buffer
set buffer_master [$db findMaster $SAMPLE_BUFFER_MASTER]
set buffer_width [to_um [$buffer_master getWidth]]
set buffer_height [to_um [$buffer_master getHeight]]
set buffer_y [expr {$core_uy - $buffer_height}]
set channel_lx [expr {$core_lx + $buffer_width}]
set channel_ux [expr {$region_ux - $buffer_width}]
place_macro -macro_name [$west_buffer getName] -location [list $core_lx $buffer_y] -orientation MY
place_macro -macro_name [$east_buffer getName] -location [list $channel_ux $buffer_y] -orientation R0
foreach buffer $buffers {
  $buffer setPlacementStatus FIRM
}

# Keep cells out of their pin escape areas
create_blockage -region [list $channel_lx $buffer_y [expr {$channel_lx + $SRAM_PIN_HALO}] $core_uy]
create_blockage -region [list [expr {$channel_ux - $SRAM_PIN_HALO}] $buffer_y $channel_ux $core_uy]

# Put the result queue in the south-west corner, pins facing east
# The result path beside it writes each result, and m_axis leaves on the west
# pins just north of it.
set queues [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $RESULT_QUEUE_MASTER ? $inst : [continue]}
}]
if {[llength $queues] != 1} {
  error "expected one $RESULT_QUEUE_MASTER, found [llength $queues]"
}
set queue [lindex $queues 0]
set queue_master [$db findMaster $RESULT_QUEUE_MASTER]
set queue_ux [expr {$core_lx + [to_um [$queue_master getWidth]]}]
set queue_uy [expr {$core_ly + [to_um [$queue_master getHeight]]}]
place_macro -macro_name [$queue getName] -location [list $core_lx $core_ly] -orientation MY
$queue setPlacementStatus FIRM
create_blockage -region [list $queue_ux $core_ly [expr {$queue_ux + $SRAM_PIN_HALO}] $queue_uy]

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

# Sort the top's cells into modules
# Synthesis keeps module names on registers only. Each other cell joins the
# module that most of its neighbours on small nets belong to, over a few
# rounds, so that a fence holds a module's logic with its registers.
proc module_cells {rounds max_pins} {
  set owner [dict create]
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    if {[regexp {^([^.]+)[.]} [$inst getName] -> module]} {
      dict set owner $inst $module
    } else {
      lappend free $inst
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set found {}
    foreach inst $free {
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $max_pins} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [dict exists $owner $neighbour]} {
            dict incr votes [dict get $owner $neighbour]
          }
        }
      }
      if {[dict size $votes]} {
        lappend found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      }
    }
    dict for {inst module} $found {
      dict set owner $inst $module
    }
    set free [lmap inst $free {expr {[dict exists $owner $inst] ? [continue] : $inst}}]
  }
  set modules [dict create]
  dict for {inst module} $owner {
    dict lappend modules $module $inst
  }
  return $modules
}

# Return the area of cells in um2, each flop at its scan twin's size
proc fence_area {insts} {
  set db [ord::get_db]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x\d+)(_ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
      set master [$db findMaster SDFH$drive$suffix]
    }
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  return $area
}

# Make an inclusive region of one box and put cells in it
proc make_fence {name box cells} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $scale)}}]
  foreach inst $cells {
    $region addInst $inst
  }
}

set modules [module_cells $MODULE_ROUNDS $MODULE_MAX_PINS]

# Hold the result path in the south of the top region, from the result queue
# to the band that brings the sums
set path_cells [dict get $modules $RESULT_PATH_MODULE]
set path_area [expr {[fence_area $path_cells] * $FENCE_GROWTH}]
set path_lx [expr {$queue_ux + $SRAM_PIN_HALO}]
set path_height [expr {ceil($path_area / $RESULT_PATH_DENSITY / ($region_ux - $path_lx) / $row_height) * $row_height}]
set path_uy [expr {$core_ly + $path_height}]
make_fence result_path [list $path_lx $core_ly $region_ux $path_uy] $path_cells
puts [format "floorplan: result path, %d cells, %.1f um2 in the south %.2f um of the top region" \
  [llength $path_cells] $path_area $path_height]

# Hold the tag FIFO on the west side, between the result path and the sample
# buffer
# Its only ports are the tag that the stream input writes and the head tag
# that the result path reads. Without a fence it fills the gaps beside the
# band, which the command bus and the sums need.
set fifo_cells [dict get $modules $TAG_FIFO_MODULE]
set fifo_area [expr {[fence_area $fifo_cells] * $FENCE_GROWTH}]
set fifo_ly [expr {$path_uy + $SRAM_ROW_HALO}]
set fifo_uy [expr {$buffer_y - $SRAM_ROW_HALO}]
set fifo_width [expr {ceil($fifo_area / $TAG_FIFO_DENSITY / ($fifo_uy - $fifo_ly) / $site_width) * $site_width}]
if {$core_lx + $fifo_width > $region_ux - $CHANNEL_WIDTH} {
  error [format "tag FIFO needs %.2f um, which leaves no lane for the command bus" $fifo_width]
}
make_fence tag_fifo [list $core_lx $fifo_ly [expr {$core_lx + $fifo_width}] $fifo_uy] $fifo_cells
puts [format "floorplan: tag FIFO, %d cells, %.1f um2 in the west %.2f um of the middle" \
  [llength $fifo_cells] $fifo_area $fifo_width]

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
