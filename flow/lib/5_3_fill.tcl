# Row fill stage

set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/start.tcl

# Fill every gap in the rows
# Only filler cells go in after routing, since the decap cells carry M1 that
# can break spacing to the routed wires. Each Vt needs its own filler, as the
# implant layers must match at the cell edges.
filler_placement $FILL_CELLS
global_connect
check_placement -verbose
check_supplies

save_stage 5_3_fill
