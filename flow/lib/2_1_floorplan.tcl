# Floorplan stage

source $::env(FLOW_DIR)/lib/start.tcl
source $flow_dir/$::env(DESIGN)/floorplan.tcl
set_layer_range
source $flow_dir/lib/scan_swap.tcl
save_stage 2_1_floorplan
