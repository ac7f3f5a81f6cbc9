# Detailed route stage

set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/start.tcl
unset_dont_use $HOLD_CELLS

# Route on the tracks, along the global routes
read_guides $::env(BUILD_DIR)/5_1_grt.guide
detailed_route -output_drc $::env(BUILD_DIR)/5_2_route.drc.rpt -droute_end_iter 64 -verbose 1

# Time the port budgets on the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_port_budgets

# Repair hold on the extracted wires, routing the changed nets again
repair_routed $SETUP_MARGIN $HOLD_MARGIN $platform/rcx_patterns.rules
set antennas [check_antennas -report_file $::env(BUILD_DIR)/5_2_route.antenna.rpt]
puts "route: $antennas antenna violations"

# Save before extraction, which drops the router's patches
save_stage 5_2_route
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 5_2_route
