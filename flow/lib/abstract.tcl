# Block views

source $::env(FLOW_DIR)/lib/start.tcl
estimate_parasitics -placement

# Write the abstract once, and the timing view of this session's corner
set name $::env(DESIGN)
set corner_name [string tolower $corner]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$name.lef
}
write_timing_model -library_name ${name}_$corner_name $::env(BUILD_DIR)/${name}_$corner_name.lib
puts "views: $name at $corner"
