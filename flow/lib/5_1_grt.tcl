# Global route stage

set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/start.tcl
unset_dont_use $HOLD_CELLS

# Route on the gcell grid
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
global_route -congestion_report_file $::env(BUILD_DIR)/5_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
read_port_budgets
report_stage 5_1_routed

# Repair on the routes, then legalize and route the moved nets again
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/5_1_grt.repair.congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage 5_1_grt
write_guides $::env(BUILD_DIR)/5_1_grt.guide
save_stage 5_1_grt
