# Power grid stage

source $::env(FLOW_DIR)/lib/start.tcl
source $flow_dir/$::env(DESIGN)/pdn.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage 2_2_pdn
