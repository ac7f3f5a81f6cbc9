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

# Write the latency at the registers behind each port
# The view folds the tree into its arcs as one figure over every sink, the
# banks among them. The top balances each boundary against the registers
# that its pins actually reach, without derates.
unset_timing_derate
set clock_pin_of {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}
set stream [open $::env(BUILD_DIR)/${name}_$corner_name.ports w]
puts $stream "# Clock latency in ps at $corner from the clock pin to the registers behind each port, without derates,"
puts $stream "# written by flow/lib/abstract.tcl: port, mean, minimum, maximum, registers"
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set lines {}
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {$port_name in $clock_ports} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set cells [get_fanout -from $port -flat -only_cells -endpoints_only]
  } else {
    set cells [get_fanin -to $port -flat -only_cells -startpoints_only]
  }
  set values {}
  foreach cell $cells {
    set cell_name [get_full_name $cell]
    if {![dict exists $clock_pin_of $cell_name]} {
      continue
    }
    set value [get_property [dict get $clock_pin_of $cell_name] arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {[llength $values]} {
    lappend lines [format "%s\t%.2f\t%.2f\t%.2f\t%d" $port_name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
}
set written [llength $lines]
puts $stream [join [lsort -dictionary $lines] \n]
close $stream
if {!$written} {
  error "views: no port reaches a register"
}
puts "views: $written ports with register latency at $corner"
puts "views: $name at $corner"
