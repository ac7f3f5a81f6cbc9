# First placement and scan stitch

source $::env(FLOW_DIR)/lib/start.tcl

# Spread the cells for their locations only
global_placement -density $PLACE_DENSITY

source $flow_dir/lib/scan_stitch.tcl

# Connect the supplies of the scan output buffers
global_connect

save_stage 3_1_scan
