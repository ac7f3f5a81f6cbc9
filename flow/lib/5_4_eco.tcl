# ECO stage on the routed database

set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/start.tcl
set block [ord::get_db_block]

# Take the fill out
remove_fillers

# Lock the clock tree and its sinks, and note where every other cell stands
# Legalization may then shift only logic cells, and only where a new cell
# needs the room.
set locked {}
set start_place {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    dict set start_place [$inst getName] [$inst getLocation]
  }
}
puts "eco: [llength $locked] clock tree cells and sinks locked"

# Make the edits
# The ECO script lists in touched every net of the start whose pins it
# changed.
set touched {}
global_route -start_incremental
source $::env(ECO_SCRIPT)
global_connect

# Legalize, and add the nets of every start cell that gave way
detailed_placement -report_file_name $::env(BUILD_DIR)/5_4_eco.placement.rpt
set moved 0
dict for {name place} $start_place {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne $place} {
    incr moved
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$iterm getNet]
      }
    }
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: $moved start cells moved"

# Route the nets whose pins changed or moved, then the new ones
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/5_4_eco.congestion.rpt
detailed_route -output_drc $::env(BUILD_DIR)/5_4_eco.drc.rpt -droute_end_iter 64 -verbose 1

# Fill the rows again
filler_placement $FILL_CELLS
global_connect
check_placement -verbose
check_supplies

save_stage 5_4_eco
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 5_4_eco
