# Parasitics by corner

set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/start.tcl

# Extract the final layout
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Write one file for each sign-off corner
# ASAP7 has a single RC set, so the files of all corners hold the same
# extraction. They keep the corner in their names so that the hand-off and the
# flat timing name a file by corner as sign-off does.
foreach name $::env(SPEF_CORNERS) {
  set file $::env(BUILD_DIR)/6_final_$name.spef
  write_spef $file
  puts "spef: $file"
}
