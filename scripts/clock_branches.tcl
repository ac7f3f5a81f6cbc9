# Clock arrival by branch

# Writes, for one level on its extracted wires at one corner, the nominal
# clock arrival at its register and macro clock pins grouped by branch: the
# clock gate that a pin sits behind, or none, and macros apart. Each group
# gives its spread and its mean against the level's mean over the registers.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/start.tcl
read_spef $::env(SPEF)
read_port_budgets
unset_timing_derate

# Name the branch of one clock pin
proc branch_of {pin} {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    return "banks"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "branches: no clock path to [get_full_name $pin]"
  }
  foreach step [$path pins] {
    set inst [get_cells -of_objects $step]
    if {[string match ICG* [get_property $inst ref_name]]} {
      return "gated by [get_full_name $inst]"
    }
  }
  return "ungated"
}

# Collect each clock pin's arrival
set arrivals {}
set register_values {}
set clock_pins [all_registers -edge_triggered -clock_pins]
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      lappend clock_pins $pin
    }
  }
}
foreach pin $clock_pins {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "branches: no arrival at [get_full_name $pin]"
  }
  set branch [branch_of $pin]
  dict lappend arrivals $branch $value
  if {$branch ne "banks"} {
    lappend register_values $value
  }
}
if {![llength $register_values]} {
  error "branches: no register clock pin"
}
set level_mean [expr {[tcl::mathop::+ {*}$register_values] / [llength $register_values]}]

# Write one row a branch, latest mean first
set rows {}
dict for {branch values} $arrivals {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend rows [list $branch [llength $values] [tcl::mathfunc::min {*}$values] $mean \
    [tcl::mathfunc::max {*}$values] [expr {$mean - $level_mean}]]
}
set stream [open $::env(BRANCHES) w]
puts $stream "# Nominal clock arrival by branch of $::env(DESIGN) at $corner, written by scripts/clock_branches.tcl, in ps"
puts $stream [format "# register mean %.1f ps over %d registers" $level_mean [llength $register_values]]
puts $stream "# branch\tpins\tminimum\tmean\tmaximum\tmean against the registers' mean\tspread"
foreach row [lsort -real -decreasing -index 3 $rows] {
  lassign $row branch count minimum mean maximum offset
  puts $stream [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%+.1f\t%.1f" $branch $count $minimum $mean $maximum $offset \
    [expr {$maximum - $minimum}]]
}
close $stream
puts "branches: [dict size $arrivals] branches of $::env(DESIGN) at $corner written to $::env(BRANCHES)"
