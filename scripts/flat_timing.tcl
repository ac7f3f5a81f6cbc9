# Flat timing across the hierarchy

set top $::env(FLAT_TOP)
set corner $::env(FLAT_CORNER)
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : ""}]
set label [join [concat $top $mode $corner] " "]
set out_dir $::env(FLAT_OUT)
set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 10}]
set faults {}
if {![info exists check_name]} {
  set check_name flat
}

source $::env(FLOW_DIR)/$top/setup.tcl
source $::env(FLOW_DIR)/lib/checks.tcl

proc fault {message} {
  global faults check_name
  lappend faults $message
  puts "$check_name: fault, $message"
}

proc finish {} {
  global faults label check_name
  if {[llength $faults]} {
    puts "FAIL $check_name $label: [lindex $faults 0] ([llength $faults] faults)"
    exit 1
  }
  puts "PASS $check_name $label"
  exit 0
}

# Run a reading command and keep what it prints
# Any warning or error that it prints is a fault, apart from the patterns
# given, because a timer that passes a name by still times the rest.
proc read_step {what command {allowed {}}} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    set said [lsearch -all -inline -regexp [split $text "\n"] {ERROR|Error:}]
    fault "$what: [expr {[llength $said] ? [lindex $said end] : $message}]"
    return 0
  }
  set clean 1
  foreach line [split $text "\n"] {
    if {![regexp {WARNING|ERROR|Warning:|Error:} $line]} {
      continue
    }
    set known 0
    foreach pattern $allowed {
      if {[regexp -- $pattern $line]} {
        set known 1
      }
    }
    if {!$known} {
      fault "$what: $line"
      set clean 0
    }
  }
  return $clean
}

# Parse the netlist and parasitics lists
# FLAT_NETLISTS names block netlists first, then the top's. FLAT_SPEFS pairs
# each level with its file, as LEVEL=FILE.
set netlists $::env(FLAT_NETLISTS)
set spef_of {}
foreach pair $::env(FLAT_SPEFS) {
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)=(.+)$} $pair -> level file]} {
    fault "unparsed parasitics entry '$pair'"
    continue
  }
  dict set spef_of $level $file
}
if {![dict exists $spef_of $top]} {
  fault "no parasitics named for $top"
}

# Find the kit's views of this corner
set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM
set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
set libs {}
foreach vt $VT_LIST {
  lappend lefs $lef_dir/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    if {[llength $found] != 1} {
      fault "[llength $found] Liberty files of $group $vt at $corner, not one"
    }
    lappend libs {*}$found
  }
}
foreach macro $MACRO_NAMES {
  lappend lefs $lef_dir/$macro.lef
  lappend libs $lib_dir/$macro.lib
}

# Stop on a missing input
foreach file [concat $lefs $libs $netlists [dict values $spef_of]] {
  if {![file isfile $file] || [file size $file] == 0} {
    fault "missing or empty input $file"
  }
}
if {$mode ne "" && (![info exists ::env(FLAT_SDC)] || ![file isfile $::env(FLAT_SDC)])} {
  fault "missing constraints for mode $mode"
}
if {[llength $faults]} {
  finish
}

# Read views and netlists
# The kit's views are taken as given, so only their errors count. Fillers and
# taps have no Liberty cell, which the link warns of (ORD-2011). They are
# checked below by their LEF class instead. OpenROAD also warns that linking
# with -hier is new (ORD-0011), and the checks below stand in for it.
puts "flat: $label, reading [llength $libs] Liberty files and [llength $netlists] netlists"
foreach file $lefs {
  read_step "LEF $file" [list read_lef $file] {WARNING|Warning:}
}
foreach file $libs {
  read_step "Liberty $file" [list read_liberty $file] {WARNING|Warning:}
}
foreach file $netlists {
  read_step "netlist $file" [list read_verilog $file]
}
if {![read_step "link of $top" [list link_design -hier $top] {ORD-2011 ORD-0011}]} {
  finish
}

# Check that every leaf cell has a timing view
# Only fillers and taps may lack one.
set block [ord::get_db_block]
set view_of {}
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $view_of $name]} {
    set timed [llength [get_lib_cells -quiet */$name]]
    set physical [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP}}]
    dict set view_of $name [expr {$timed || $physical}]
  }
  if {![dict get $view_of $name]} {
    fault "instance [$inst getName] of $name has no timing view"
  }
  incr instances
}
puts "flat: $instances leaf instances linked, [dict size $view_of] masters"

# Find the copies of each block
# Linking a hierarchy gives every copy but the first a module of its own,
# named after the block and the instance.
set copies {}
set iterator [[sta::top_instance] child_iterator]
while {[$iterator has_next]} {
  set child [$iterator next]
  if {![get_property $child is_hierarchical]} {
    continue
  }
  set name [get_full_name $child]
  set module [get_property $child ref_name]
  set level ""
  foreach candidate [dict keys $spef_of] {
    if {$module eq $candidate || $module eq "${candidate}_$name"} {
      set level $candidate
    }
  }
  if {$level eq "" || $level eq $top} {
    fault "hierarchical instance $name of $module has no parasitics named"
    continue
  }
  dict lappend copies $level $name
}
$iterator finish
foreach level [dict keys $spef_of] {
  if {$level ne $top && ![dict exists $copies $level]} {
    fault "parasitics named for $level, which $top does not instantiate"
  }
}

# Check the header of each parasitics file
dict for {level file} $spef_of {
  set stream [open $file]
  set head [read $stream 4096]
  close $stream
  if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> design]} {
    fault "$file has no *DESIGN line"
  } elseif {$design ne $level} {
    fault "$file describes $design, not $level"
  }
}

# Read the parasitics, the top's first, then each copy's own
read_step "parasitics of $top" [list read_spef [dict get $spef_of $top]]
dict for {level names} $copies {
  foreach name $names {
    read_step "parasitics of $name" [list read_spef -path $name [dict get $spef_of $level]]
  }
}

# Check that every driver with a load is annotated
# A driver whose net has no load, such as an unused adder carry, has no wire
# and is passed by.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set section ""
set counts {}
set missing {}
foreach line [split $text "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    dict set counts $kind $count
  } elseif {[regexp {^\s+(\S+)$} $line -> pin] && $section ne ""} {
    dict lappend missing $section $pin
  } elseif {[string trim $line] ne ""} {
    fault "unparsed annotation line '$line'"
  }
}
if {[dict size $counts] != 2} {
  fault "the annotation report has [dict size $counts] counts, not 2"
}
set open_drivers 0
dict for {kind count} $counts {
  set pins [expr {[dict exists $missing $kind] ? [dict get $missing $kind] : {}}]
  if {[llength $pins] != $count} {
    fault "the annotation report counts $count $kind drivers and lists [llength $pins]"
  }
  foreach pin $pins {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    set loads [expr {[llength $net] ? [llength [get_pins -of_objects $net]] - 1 : 0}]
    if {$kind eq "unannotated" && $loads == 0} {
      continue
    }
    if {$open_drivers < 10} {
      fault "$kind driver $pin with $loads loads"
    }
    incr open_drivers
  }
}
if {$open_drivers > 10} {
  fault "[expr {$open_drivers - 10}] more drivers without full parasitics"
}
puts "flat: parasitics of $top and [llength [concat {*}[dict values $copies]]] block copies read, $open_drivers loaded drivers without them"

# Stop here when no mode is given, after the inputs alone
if {$mode eq ""} {
  finish
}

# Read the mode's constraints behind the built tree
set ::clock_tree_built 1
read_step "constraints $::env(FLAT_SDC)" [list read_sdc_checked $::env(FLAT_SDC)]
set clocks [all_clocks]
if {![llength $clocks]} {
  fault "the constraints define no clock"
}
foreach clock $clocks {
  if {![get_property $clock is_virtual] && ![get_property $clock is_propagated]} {
    fault "clock [get_name $clock] is not propagated"
  }
}

# Hand the loaded design back to a check that sources this script
if {[info exists load_only] && $load_only} {
  return
}

# Check that no register or endpoint inside a block is left untimed
sta::redirect_string_begin
set timed [check_setup -verbose -no_clock -unconstrained_endpoints]
set text [sta::redirect_string_end]
if {!$timed} {
  puts -nonewline $text
  fault "registers or endpoints left untimed, [llength [split [string trim $text] \n]] lines in the check"
}

# Take the figures
# A slack beyond 1e20 means that no path was timed, which is no pass.
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
foreach {name value} [list setup $setup_wns hold $hold_wns] {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    fault "no $name path timed ($value)"
  }
}
if {![llength $faults]} {
  if {$setup_wns < 0} {
    fault [format "setup WNS %.1f ps at %d endpoints" $setup_wns $setup_failing]
  }
  if {$hold_wns < 0} {
    fault [format "hold WNS %.1f ps at %d endpoints" $hold_wns $hold_failing]
  }
}

# Write the worst paths
set report $out_dir/[join [list $top $mode $corner] _].paths.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $report

# Find the worst paths across each block boundary
set crossings {}
dict for {level names} $copies {
  foreach name $names {
    set boundary [get_pins -of_objects [get_cells $name]]
    foreach delay {max min} {
      set ends [find_timing_paths -through $boundary -path_delay $delay \
        -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        fault "no $delay path through the boundary of $name"
      }
      foreach end $ends {
        set from [get_full_name [get_property $end startpoint]]
        set to [get_full_name [get_property $end endpoint]]
        set inside_from [string match "$name/*" $from]
        set inside_to [string match "$name/*" $to]
        if {$inside_from && $inside_to} {
          set way "through $name"
        } elseif {$inside_from} {
          set way "out of $name"
        } else {
          set way "into $name"
        }
        set key [list $delay $from $to]
        if {![dict exists $crossings $key]} {
          dict set crossings $key [list [get_property $end slack] $delay $way $from $to]
        }
      }
      report_checks -through $boundary -path_delay $delay -group_path_count 1 \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 >> $report
    }
  }
}

# Print the figures
puts [format "flat: %s setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
  $label $setup_wns $setup_tns $setup_failing]
puts [format "flat: %s hold WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
  $label $hold_wns $hold_tns $hold_failing]
foreach delay {max min} {
  set kind [expr {$delay eq "max" ? "setup" : "hold"}]
  set listed 0
  foreach crossing [lsort -real -index 0 [dict values $crossings]] {
    lassign $crossing slack path_delay way from to
    if {$path_delay ne $delay || $listed >= $path_count} {
      continue
    }
    puts [format "flat: crossing %s %.1f ps %s, %s to %s" $kind $slack $way $from $to]
    incr listed
  }
}

# Keep the figures for the summary
# A level without blocks has no crossing, written as a dash.
set worst_crossing {max - min -}
foreach crossing [lsort -real -decreasing -index 0 [dict values $crossings]] {
  dict set worst_crossing [lindex $crossing 1] [format %.1f [lindex $crossing 0]]
}
set summary [open $out_dir/[join [list $top $mode $corner] _].figures w]
puts $summary [format "%s %s %s %.1f %.1f %d %.1f %.1f %d %s %s" $top $mode $corner \
  $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing \
  [dict get $worst_crossing max] [dict get $worst_crossing min]]
close $summary
puts "flat: paths in $report"
finish
