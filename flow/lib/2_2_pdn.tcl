# Power grid stage

source $::env(FLOW_DIR)/lib/start.tcl
source $flow_dir/$::env(DESIGN)/pdn.tcl

# Check macros and supplies
check_macros
check_supplies

save_stage 2_2_pdn
