# Stage checks on a changed database

source $::env(FLOW_DIR)/lib/start.tcl

# Apply the case's change
if {[info exists ::env(CASE_TCL)]} {
  source $::env(CASE_TCL)
}

# Run the checks of the placement stage
check_macros
check_supplies
estimate_parasitics -placement
check_constraints_cover $ASYNC_RESET_PORTS
if {[info exists ::C0_RESERVE_PS]} {
  check_c0_reserve 3_2_place
}
check_unloaded_cells 3_2_place
puts "check case: every check passed"
