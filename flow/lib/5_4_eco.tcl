# ECO stage on the routed database, metal only

# The ECO script wires spare cells that the base holds already. No cell is
# added, removed, moved or resized, and the fill stays. The wiring of every
# net whose pins change is taken out here, and the nets are routed again in
# a session of their own (eco_route.tcl), where all other wiring is held.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/start.tcl
set block [ord::get_db_block]

# Note every cell and where it stands
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Make the edits
# The ECO script lists in touched every net of the start whose pins it
# changed, and in made every net that it made.
set touched {}
set made {}
source $::env(ECO_SCRIPT)
global_connect

# Check that the cells stand as they were
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "eco: [$inst getName] is new"
    incr faults
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "eco: $name was resized, moved or turned"
    incr faults
  }
}
if {$faults || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "eco: the ECO changed cells, $faults faults, [llength [$block getInsts]] cells against [dict size $start_cells]"
}
puts "eco: [dict size $start_cells] cells unchanged"

# Take out the wiring of the changed nets and list them
set changed [lsort -unique [concat $touched $made]]
set stream [open $::env(BUILD_DIR)/5_4_eco.nets w]
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $stream [$net getName]
}
close $stream
puts "eco: [llength $changed] nets to route"
write_def $::env(BUILD_DIR)/5_4_eco.patched.def
