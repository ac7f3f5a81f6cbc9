# Worst setup paths by class
#
# Loads one stage of a level at one corner, with estimated wires before
# routing or the extracted ones that SPEF names, finds the worst setup path
# to every end point and sorts them into the classes of CLASSES: the node
# loop's stages, the class-sum add, the ports, the band stages, the streams,
# the register port and the crossings. It writes, into OUT_DIR, a table of
# each class's worst slack and end point count, a table of the worst pair of
# register families at the two ends, and the worst path of each class in
# full. An end point that no class takes goes to 'other', and a class that
# takes none is listed with no slack, so that nothing is left out silently.

if {[info exists ::env(TREE_BUILT)] && $::env(TREE_BUILT)} {
  set ::clock_tree_built 1
}
source $::env(FLOW_DIR)/lib/start.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set wires "extracted ([file tail $::env(SPEF)])"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}
read_port_budgets

set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set max_ends [expr {[info exists ::env(MAX_ENDS)] ? $::env(MAX_ENDS) : 100000}]

# Classes: name, from and to, each a list of 'port:', 'reg:', 'macro:',
# 'pin:' or 'clock:' patterns, or '*' for any. A 'reg:' pattern names
# registers, by their clock pins as a start and by their data pins as an
# end. Classes may overlap: each reports the worst path that fits it.
set classes(tte_cluster) {
  {C0 request to bank pins}           {reg:*u_lane.request_*}   {pin:*u_ram.u_macro/addr_in* pin:*u_ram.u_macro/ce_in pin:*u_ram.u_macro/we_in}
  {C0 request through grant to lane}  {reg:*u_lane.request_*}   {reg:*u_lane.*}
  {C0 arbiter state}                  {reg:*u_arbiter/*}        {*}
  {C1 bank read to read register}     {macro:*u_ram.u_macro}    {*}
  {C2 return to lane}                 {reg:*u_bank.read_data*}  {*}
  {C3 select to next request}         {reg:*u_lane.c3_*}        {*}
  {C4 class-sum add}                  {*}                       {reg:*u_sums.*}
  {C4 compare to direction}           {*}                       {reg:*u_lane.direction*}
  {walk counter}                      {reg:*u_lane.quiet_reads*} {*}
  {input ports}                       {port:*}                  {*}
  {output ports}                      {*}                       {port:*}
  {command port}                      {reg:*u_command_port*}    {*}
  {result port}                       {reg:*u_result_port*}     {*}
  {any}                               {*}                       {*}
}
set classes(lazulite_tte) {
  {stream inputs}                     {port:s_axis_* port:m_axis_tready} {*}
  {stream outputs}                    {*}                       {port:m_axis_* port:s_axis_tready}
  {register-port inputs}              {port:reg_*}              {*}
  {register-port outputs}             {*}                       {port:reg_*}
  {reset inputs}                      {port:rst_*}              {*}
  {crossing ck_core to ck_reg}        {clock:ck_core}           {clock:ck_reg}
  {crossing ck_reg to ck_core}        {clock:ck_reg}            {clock:ck_core}
  {cluster to band}                   {macro:u_cluster*}        {reg:*u_band*}
  {cluster to top region}             {macro:u_cluster*}        {*}
  {band to cluster}                   {reg:*u_band*}            {pin:u_cluster*/*}
  {top to cluster}                    {*}                       {pin:u_cluster*/*}
  {band stages}                       {reg:*u_band*}            {reg:*}
  {sample buffer}                     {macro:*u_sample_buffer*} {*}
  {result path}                       {reg:*u_result_path*}     {*}
  {dispatcher}                        {reg:*u_dispatcher*}      {*}
  {any}                               {*}                       {*}
}
set design $::env(DESIGN)
if {![info exists classes($design)]} {
  error "path classes: no classes for $design"
}

# Name a path's start or end
proc point_name {pin} {
  if {[get_property $pin is_port]} {
    return "port:[get_full_name $pin]"
  }
  return [get_full_name $pin]
}
proc start_name {pin} {
  if {[get_property $pin is_port]} {
    return "port:[get_full_name $pin]"
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

# A register family: the name with bit indices and the mapped cell's
# suffix taken off
proc family {name} {
  regsub {\$_.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {\[\*\]$} $name {} name
  regsub {\[\*\](/[^/]*)$} $name {\1} name
  return $name
}

# Objects of a class's patterns; a pattern that matches nothing stops the
# report, since a class that silently times nothing would read as met
set register_cells [all_registers -cells]
set register_data [all_registers -data_pins]
proc objects {patterns side} {
  global register_cells register_data
  set found {}
  foreach pattern $patterns {
    lassign [split $pattern :] kind name
    set name [string range $pattern [expr {[string length $kind] + 1}] end]
    switch -- $kind {
      port {
        set objects [get_ports -quiet $name]
      }
      reg {
        set objects {}
        foreach object [expr {$side eq "from" ? $register_cells : $register_data}] {
          if {[string match $name [get_full_name $object]]} {
            lappend objects $object
          }
        }
      }
      macro {
        set objects [get_cells -quiet $name]
      }
      pin {
        set objects [get_pins -quiet $name]
      }
      clock {
        set objects [get_clocks -quiet $name]
      }
      default {
        error "path classes: unknown pattern $pattern"
      }
    }
    if {![llength $objects]} {
      error "path classes: $pattern matches nothing"
    }
    lappend found {*}$objects
  }
  return $found
}

# Worst path of each class
foreach {name from_patterns to_patterns} $classes($design) {
  set args {}
  if {$from_patterns ne "*"} {
    lappend args -from [objects $from_patterns from]
  }
  if {$to_patterns ne "*"} {
    lappend args -to [objects $to_patterns to]
  }
  # One path comes back for each path group, so the worst is taken over all
  set path_end ""
  set slack ""
  foreach candidate [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set value [get_property $candidate slack]
    if {[string is double -strict $value] && abs($value) < 1e6 && ($slack eq "" || $value < $slack)} {
      set slack $value
      set path_end $candidate
    }
  }
  if {$path_end eq ""} {
    set worst($name) none
    continue
  }
  set worst($name) $slack
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set worst_path($name) [list $start_pin $end_pin [start_name $start_pin] [point_name $end_pin]]
}

# Worst path to each end point, by register families at the two ends
set ends [find_timing_paths -path_delay max -group_path_count $max_ends -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] >= $max_ends} {
  error "path classes: $max_ends end points or more, raise MAX_ENDS"
}
set count 0
array set pair_worst {}
array set pair_count {}
foreach path_end $ends {
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    continue
  }
  incr count
  set pair "[family [start_name [get_property $path_end startpoint]]]\t[family [point_name [get_property $path_end endpoint]]]"
  incr pair_count($pair)
  if {![info exists pair_worst($pair)] || $slack < $pair_worst($pair)} {
    set pair_worst($pair) $slack
  }
}

# Tables
set table [open $out_dir/$design.classes.tsv w]
puts $table "# Worst setup slack by class of $design, [file tail $::env(STAGE_IN)], $corner, wires $wires"
puts $table "# written by scripts/path_classes.tcl"
puts $table "class\tworst_slack_ps\tstart\tend"
foreach {name from_patterns to_patterns} $classes($design) {
  if {$worst($name) eq "none"} {
    puts $table "$name\tno path\t-\t-"
  } else {
    lassign $worst_path($name) start_pin end_pin start end
    puts $table [format "%s\t%.1f\t%s\t%s" $name $worst($name) $start $end]
  }
}
close $table

set pairs [open $out_dir/$design.pairs.tsv w]
puts $pairs "# Worst setup slack by register families at the two ends, $design, [file tail $::env(STAGE_IN)], $corner"
puts $pairs "# written by scripts/path_classes.tcl"
puts $pairs "worst_slack_ps\tend_points\tstart_family\tend_family"
foreach pair [lsort -command {apply {{a b} {
  global pair_worst
  expr {$pair_worst($a) < $pair_worst($b) ? -1 : ($pair_worst($a) > $pair_worst($b) ? 1 : 0)}
}}} [array names pair_worst]] {
  puts $pairs [format "%.1f\t%d\t%s" $pair_worst($pair) $pair_count($pair) $pair]
}
close $pairs

# The worst path of each class in full
set report [open $out_dir/$design.paths.rpt w]
puts $report "# Worst setup path of each class of $design, [file tail $::env(STAGE_IN)], $corner, wires $wires"
puts $report "# written by scripts/path_classes.tcl"
foreach {name from_patterns to_patterns} $classes($design) {
  if {$worst($name) eq "none"} {
    puts $report "=== class: $name, no path"
    continue
  }
  lassign $worst_path($name) start_pin end_pin
  sta::with_output_to_variable text {
    report_checks -path_delay max -from $start_pin -to $end_pin \
      -format full_clock_expanded -fields {fanout cap slew} -digits 1
  }
  puts $report "=== class: $name, worst slack [format %.1f $worst($name)] ps"
  puts $report $text
}
close $report
puts "path classes: $design [file tail $::env(STAGE_IN)] $corner, $count end points, wires $wires"
foreach {name from_patterns to_patterns} $classes($design) {
  if {$worst($name) eq "none"} {
    puts [format "path classes: %-36s no path" $name]
  } else {
    puts [format "path classes: %-36s worst %8.1f ps" $name $worst($name)]
  }
}
