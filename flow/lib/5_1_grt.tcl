# Global route stage

set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/start.tcl

# Route on the gcell grid
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
global_route -congestion_report_file $::env(BUILD_DIR)/5_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
read_port_budgets
report_stage 5_1_routed

# Repair setup on the routes, then legalize and route the moved nets again
# Hold is left to the tree stage and the routed stage. The global routes time
# the top's clock 40 to 55 ps late at FF, the band branches by up to 24 ps
# more than the cluster pins, so hold repaired here overshoots at the boundary.
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN

# Repair the scan enable's buffers with the enable free
# The functional constraints hold the enable at 0, so setup repair sizes its
# buffers for area alone and no repair sees their slew, which sign-off
# checks in both modes.
if {$SCAN_ENABLE_REPAIR} {
  unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
  repair_design
  set_case_analysis 0 [get_ports $SCAN_ENABLE_PORT]
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/5_1_grt.repair.congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage 5_1_grt
write_guides $::env(BUILD_DIR)/5_1_grt.guide
save_stage 5_1_grt
