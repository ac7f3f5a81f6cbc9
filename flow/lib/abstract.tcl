# Block views

# A routed block is timed on its extracted wires, behind its built tree
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]
if {$routed} {
  set ::clock_tree_built 1
}
source $::env(FLOW_DIR)/lib/start.tcl
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Free the scan enable before writing the views
# The functional constraints hold it at 0, which leaves the gated scan outputs
# constant and without arcs. One view serves every mode of the top, whose own
# case analysis then selects the scan or the functional arcs.
unset_case_analysis [get_ports $SCAN_ENABLE_PORT]

# Write the abstract once, and the timing view of this session's corner
set name $::env(DESIGN)
set corner_name [string tolower $corner]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$name.lef
}
write_timing_model -library_name ${name}_$corner_name $::env(BUILD_DIR)/${name}_$corner_name.lib

# Note the tree's latency that the view gives the top
report_clock_latency -digits 1
puts "views: $name at $corner"
