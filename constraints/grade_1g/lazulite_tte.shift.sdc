# Lazulite-TTE top constraints of the 1 GHz speed grade, scan shift mode

# Settings
# Times are in ps and loads in fF, as in the ASAP7 libraries. Set
# clock_tree_built to 1 after clock tree synthesis, and SDC_FOR_VIEWS to 1 in
# the environment to leave the port drivers out of timing views.
set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set for_views [expr {[info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS)}]

# Clocks
create_clock -name ck_core -period 10000 [get_ports ck_core]
create_clock -name ck_reg -period 10000 [get_ports ck_reg]
set_clock_uncertainty -setup 35 [get_clocks ck_core]
set_clock_uncertainty -hold 10 [get_clocks ck_core]
set_clock_uncertainty -setup 300 [get_clocks ck_reg]
set_clock_uncertainty -hold 10 [get_clocks ck_reg]
if {$built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Test mode
# Hold scan_en and scan_mode at 1 so that every scan flop takes its scan
# input, every clock gate stays open and the resets are bypassed while the
# chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Port drive and load
if {!$for_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets, from the mean register arrival once the tree is built
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival ck_core]
set reg_outside [at_mean_arrival ck_reg]

# Input and output streams
# The functional ports keep the budgets of the functional mode, which the
# slower clocks only relax.
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_outside -max 500 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 550 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Register port
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_rdata[*] reg_ack reg_err}]
set_input_delay {*}$reg_outside -max 4000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Scan chains, 0 and 1 on ck_core and 2 on ck_reg
set_input_delay {*}$core_outside -max 2000 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$core_outside -max 2000 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$reg_outside -max 2000 [get_ports {scan_in[2]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$reg_outside -max 2000 [get_ports {scan_out[2]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[2]}]

# Register crossing
# The request/acknowledge handshake between ck_core and ck_reg passes
# two-flop synchronizers, and its data is held stable while they settle. Its
# paths are bounded to one functional ck_core period, as in that mode, and
# have no hold relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ck_core] -to [get_clocks ck_reg]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ck_reg] -to [get_clocks ck_core]
set_false_path -hold -from [get_clocks ck_core] -to [get_clocks ck_reg]
set_false_path -hold -from [get_clocks ck_reg] -to [get_clocks ck_core]

# Asynchronous resets
# Each reset pin goes only to its own synchronizer, which asserts at once and
# releases on its clock. The pins are bounded like the crossing and have no
# hold relation to either clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
