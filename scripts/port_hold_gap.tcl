# Input port hold slack

set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/start.tcl
read_spef $::env(SPEF)
read_port_budgets

# Read back the port budgets
# The helper picks the reference pins inside its own procs, so they are taken
# from the constraints as written. A safe interpreter runs the written file
# with stand-ins for the commands, which keeps bracketed names whole.
set sdc_channel [file tempfile sdc_file port_hold_gap.sdc]
close $sdc_channel
write_sdc $sdc_file
set sdc_channel [open $sdc_file]
set sdc_text [read $sdc_channel]
close $sdc_channel
file delete $sdc_file

set reader [interp create -safe]
$reader eval {
  set delays {}
  proc unknown {args} {}
  proc get_clocks {args} { lindex $args end }
  proc get_pins {args} { lindex $args end }
  proc get_ports {args} { lindex $args end }
  proc set_input_delay {args} { lappend ::delays $args }
}
$reader eval $sdc_text
set delays [$reader eval {set delays}]
interp delete $reader

# Map each port and clock to the reference pin of its early budget
set references {}
foreach words $delays {
  if {"-max" in $words} {
    continue
  }
  set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
  set at [lsearch -exact $words -reference_pin]
  set pin [expr {$at < 0 ? "-" : [lindex $words $at+1]}]
  foreach port [lindex $words end] {
    dict set references $port,$clock $pin
  }
}
if {![dict size $references]} {
  error "port hold gap: no set_input_delay -min in the constraints as written"
}

# Find the worst hold check from each input
set stream [open $::env(OUT) w]
puts $stream "# Worst hold slack in ps from each input at $corner of $::env(STAGE_IN), written by scripts/port_hold_gap.tcl"
puts $stream "# port\tclock\tslack\treference_pin"
set count 0
set unchecked {}
foreach port [lsort -dictionary [lmap input [all_inputs -no_clocks] { get_full_name $input }]] {
  set worst ""
  foreach end [find_timing_paths -from [get_ports $port] -path_delay min \
      -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end check_role] ne "hold"} {
      continue
    }
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set clock [get_name [get_property $end startpoint_clock]]
    }
  }
  if {$worst eq ""} {
    lappend unchecked $port
    continue
  }
  set pin [expr {[dict exists $references $port,$clock] ? [dict get $references $port,$clock] : "-"}]
  puts $stream [format "%s\t%s\t%.3f\t%s" $port $clock $worst $pin]
  incr count
}
close $stream

if {!$count} {
  error "port hold gap: no input has a hold check"
}
if {[llength $unchecked]} {
  puts "port hold gap: no hold check at [join $unchecked]"
}
puts "port hold gap: $count inputs written to $::env(OUT)"
