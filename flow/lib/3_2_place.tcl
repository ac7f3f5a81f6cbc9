# Placement stage

source $::env(FLOW_DIR)/lib/start.tcl

# Place for timing
global_placement -timing_driven -density $PLACE_DENSITY
estimate_parasitics -placement
report_stage 3_2_global

# Buffer the ports, then repair slew, load and fanout, then setup
buffer_ports
repair_design
repair_timing -setup

# Put in the spare groups
source $flow_dir/lib/spares.tcl

# Legalize
detailed_placement
optimize_mirroring

# Fix the spares where they stand
# Every later stage legalizes after its repair, which would push them off
# the places that the B-stepping trial maps.
foreach inst $spare_insts {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

# Check macros, supplies and constraint cover
check_macros
check_supplies
estimate_parasitics -placement
check_constraints_cover $ASYNC_RESET_PORTS

report_stage 3_2_place
save_stage 3_2_place
write_verilog $::env(BUILD_DIR)/3_2_place.v
