# Clock tree stage

source $::env(FLOW_DIR)/lib/start.tcl
estimate_parasitics -placement

# Build the tree
source $flow_dir/$::env(DESIGN)/clock.tcl
report_cts -out_file $::env(BUILD_DIR)/4_1_cts.tree.rpt

# Time the ports against the built tree
# The constraints set port delays from the registers' mean clock arrival,
# which exists only now.
set ::clock_tree_built 1
estimate_parasitics -placement
read_port_budgets
report_stage 4_1_tree

# Stitch the chains again by leaf before any hold repair
source $flow_dir/lib/scan_restitch.tcl
estimate_parasitics -placement
report_stage 4_1_restitch

# Repair at both corners, then legalize
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
# Free the hold delay cells for hold repair alone
# Left free, setup and design repair take them as small buffers, and 197 of
# release 1.2's cluster hold delay cells came in so.
unset_dont_use $HOLD_CELLS
repair_timing -hold -hold_margin $HOLD_MARGIN {*}$HOLD_REPAIR_OPTIONS
set_dont_use $HOLD_CELLS
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_1_cts
save_stage 4_1_cts
