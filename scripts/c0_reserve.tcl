# Setup reserve of the node loop's C0 for the B stepping

# Load the cluster as the flat timing does
set check_name c0
set load_only 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

# The B stepping puts its root-request mask in C0, ahead of the bank
# arbiters, and the ECO may add no stage and move no macro, pin or clock
# buffer (specification, The node loop and B stepping). Every path that
# starts at a lane's request register must therefore keep the mask's delay
# as setup slack at the slow corner: the paths to the banks' address and
# enable pins, and the grant's return to the lanes' registers in the same
# cycle. C0_RESERVE gives that reserve in ps.
set reserve $::env(C0_RESERVE)
if {![string is double -strict $reserve] || $reserve <= 0} {
  fault "C0_RESERVE '$reserve' is no positive number"
  finish
}

# Find the request registers, the banks' input pins and the lanes' registers
set request_regs {}
set lane_regs {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[string match {*u_lane.request_*} $name]} {
    lappend request_regs $cell
  }
  if {[string match {*u_lane.*} $name]} {
    lappend lane_regs $cell
  }
}
set lane_data {}
foreach pin [all_registers -data_pins] {
  if {[string match {*u_lane.*} [get_full_name $pin]]} {
    lappend lane_data $pin
  }
}
set macros [get_cells -quiet -hier *u_bank.u_ram.u_macro]
set bank_pins {}
foreach pin [get_pins -quiet -of_objects $macros -filter "direction == input"] {
  if {![regexp {/(clk|wd_in\[\d+\])$} [get_full_name $pin]]} {
    lappend bank_pins $pin
  }
}
foreach {name list} [list "request registers" $request_regs "bank SRAMs" $macros \
    "bank address and enable pins" $bank_pins "lane registers" $lane_regs \
    "lane register inputs" $lane_data] {
  puts "c0: $label, [llength $list] $name"
  if {![llength $list]} {
    fault "no $name found"
  }
}
if {[llength $macros] != 8} {
  fault "[llength $macros] bank SRAMs, not 8"
}
if {[llength $faults]} {
  finish
}

# Take the worst setup path of each kind
# A slack beyond 1e20 means that no path was timed, which is no pass.
set report $out_dir/[join [list $top $mode $corner] _].c0.rpt
file delete $report
foreach {kind ends} [list "request to bank" $bank_pins "grant return" $lane_data] {
  set paths [find_timing_paths -from $request_regs -to $ends -path_delay max \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    fault "no $kind path timed"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    fault "no $kind path timed ($slack)"
    continue
  }
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts [format "c0: %s, worst %s slack %.1f ps, reserve %.1f ps, %s to %s" \
    $label $kind $slack $reserve $from $to]
  sta::redirect_file_append_begin $report
  puts "# $kind"
  report_checks -from $request_regs -to $ends -path_delay max -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1
  sta::redirect_file_end
  if {$slack < $reserve} {
    fault [format "%s slack %.1f ps is below the B-stepping reserve of %.1f ps" $kind $slack $reserve]
  }
}

finish
