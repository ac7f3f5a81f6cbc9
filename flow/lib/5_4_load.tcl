# ECO stage, spliced layout

# Reads the patched DEF with the new nets' wiring spliced in, and marks the
# spare cells and their tie nets dont_touch again, since DEF does not carry
# the flag.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/start.tcl
set block [ord::get_db_block]

# Mark the spares
set marked 0
foreach inst [$block getInsts] {
  if {[regexp "^${SPARE_PREFIX}g\\d+_\\w+\$" [$inst getName]]} {
    $inst setDoNotTouch 1
    incr marked
  }
}
foreach net [$block getNets] {
  if {[regexp "^${SPARE_PREFIX}g\\d+_(high|low)\$" [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "eco: $marked spare cells marked dont_touch"

# Check and save
check_placement -verbose
check_supplies
save_stage 5_4_eco
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_port_budgets
report_stage 5_4_eco
