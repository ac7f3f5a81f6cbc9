# Clock arrival at every sink

# Writes the late arrival of the active edge at each register and macro
# clock pin of one level, on its extracted wires at one corner, to ARRIVALS.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/start.tcl
read_spef $::env(SPEF)
read_port_budgets

# Write each clock pin's arrival
set stream [open $::env(ARRIVALS) w]
puts $stream "# Clock arrival in ps at $corner of $::env(STAGE_IN), written by scripts/sink_arrivals.tcl"
set count 0
foreach pin [all_registers -clock_pins] {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    continue
  }
  puts $stream [format "%s\t%.3f" [get_full_name $pin] $value]
  incr count
}
close $stream
if {!$count} {
  error "sink arrivals: no clock pin timed"
}
puts "sink arrivals: $count clock pins written to $::env(ARRIVALS)"
