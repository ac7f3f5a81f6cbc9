# Final stage

set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/start.tcl

# Check placement, wiring and routing rules
check_placement -verbose
check_supplies
set faults [check_wiring]
detailed_route -check_only -output_drc $::env(BUILD_DIR)/6_final.drc.rpt
set stream [open $::env(BUILD_DIR)/6_final.drc.rpt]
set markers [regexp -all -line {^violation type} [read $stream]]
close $stream
puts "route: $faults wiring faults, $markers rule violations"
if {$faults || $markers || ![design_is_routed -verbose]} {
  error "the layout has wiring faults, rule violations or unrouted nets"
}

# Write the hand-off views before extraction
save_stage 6_final
write_verilog $::env(BUILD_DIR)/6_final.v

# Time the extracted layout
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/6_final.spef
read_port_budgets
report_stage 6_final

# Estimate the static drop, fed on the supply pins
# The platform gives M8 and M9 no resistance, which stops the analysis, so
# they take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner $corner -source_type STRAPS \
    -voltage_file $::env(BUILD_DIR)/6_final.$net.voltage.csv
}
