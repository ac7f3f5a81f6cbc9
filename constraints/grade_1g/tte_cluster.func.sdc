# Cluster constraints of the 1 GHz speed grade, functional mode

# Settings
# Times are in ps and loads in fF, as in the ASAP7 libraries. Set
# clock_tree_built to 1 after clock tree synthesis, and SDC_FOR_VIEWS to 1 in
# the environment to leave the port drivers out of timing views.
set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set for_views [expr {[info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS)}]

# Clock
create_clock -name ck_core -period 1000 [get_ports ck_core]
set_clock_uncertainty -setup 35 [get_clocks ck_core]
set_clock_uncertainty -hold 10 [get_clocks ck_core]
if {$built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The bank macros have a typical view only, so they get 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# Test mode
# Hold scan_en at 0 so that the scan muxes and the clock gates' test enables
# stay out of the functional paths.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
if {!$for_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets, from the mean register arrival once the tree is built
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival ck_core]

# Boundary ports
# Every boundary path runs from a register in one level to a register in the
# other. At the grade's 1000 ps the cluster keeps 250, so each port gets 750
# outside it: 450 for the top, 250 for uncertainty, skew and variation between
# the two clock trees, and 50 spare (the specification's 1 GHz speed grade,
# Budgets).
set boundary_inputs [get_ports {rst cmd_valid cmd_op[*] cmd_addr[*] cmd_data[*] cfg_trees[*] cfg_forest res_credit}]
set boundary_outputs [get_ports {credit_valid res_valid res_sum[*]}]
set_input_delay {*}$outside -max 750 $boundary_inputs
set_input_delay {*}$outside -min 0 $boundary_inputs
set_output_delay {*}$outside -max 750 $boundary_outputs
set_output_delay {*}$outside -min 0 $boundary_outputs

# Scan chains
# The chains are idle in this mode, and their ports keep the boundary budget
# so that they keep their hold checks.
set_input_delay {*}$outside -max 750 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 750 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
