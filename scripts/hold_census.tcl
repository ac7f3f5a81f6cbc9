# Hold cell census

set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/start.tcl
read_spef $::env(SPEF)
read_port_budgets

# Apply a bad-input case
if {[info exists ::env(CENSUS_CASE)] && $::env(CENSUS_CASE) ne ""} {
  source $::env(CENSUS_CASE)
}

set out_dir $::env(CENSUS_DIR)
file mkdir $out_dir
foreach name {census.tsv derated.json nominal.json matched.json} {
  file delete $out_dir/$name
}
set dump [open $out_dir/census.tsv w]
puts $dump "# Hold cell census dump of $::env(DESIGN), written by scripts/hold_census.tcl"
puts $dump "level\t$::env(DESIGN)"
puts $dump "database\t[file normalize $::env(STAGE_IN)]"
puts $dump "parasitics\t[file normalize $::env(SPEF)]"
puts $dump "corner\t$corner"
puts $dump "hold_margin\t$HOLD_MARGIN"

# Escape a name for an object query
proc query_name {name} {
  return [string map {\[ \\\[ \] \\\] * \\* ? \\?} $name]
}

# Return a finite time property of a pin, empty where none is timed
proc pin_time {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Return the mean of a list, empty for none
proc mean {values} {
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Describe a pin or port as kind, instance, master and library pin
proc pin_facts {pin} {
  if {[get_property $pin is_port]} {
    return [list [get_property $pin direction]_port "" "" [get_full_name $pin]]
  }
  set inst [$pin instance]
  set master [get_property $inst ref_name]
  set cell [$inst liberty_cell]
  if {$cell eq "NULL" || $cell eq ""} {
    set kind unknown
  } elseif {[get_property $inst is_clock_gate]} {
    set kind clock_gate
  } elseif {[get_property $inst is_memory] || [string match fakeram* $master]} {
    set kind sram
  } elseif {[get_property $inst is_sequential]} {
    set kind register
  } elseif {[get_property $inst is_macro]} {
    set kind block
  } else {
    set kind logic
  }
  return [list $kind [get_full_name $inst] $master [get_property [get_property $pin liberty_port] name]]
}

# Find the hold delay cells
# Free spares wait for a metal-only change and serve no end point, so they
# are left out. A spare that drives a load counts like any other cell.
set block [ord::get_db_block]
set cells {}
set free_spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^HB[1-4]xp67_} [$master getName]]} {
    continue
  }
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [[$iterm getMTerm] getName]
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set loads 0
  if {$output ne "" && [$output getNet] ne "NULL"} {
    set net [$output getNet]
    set loads [expr {[llength [$net getBTerms]] + [llength [lsearch -all -inline -not [$net getITerms] $output]]}]
  }
  if {$output ne ""} {
    set output [[$output getMTerm] getName]
  }
  set name [$inst getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  if {[regexp {^spare_g\d+_\w+$} $name] && !$loads} {
    puts $dump [join [list spare $name [$master getName] [format %.6f $area]] \t]
    incr free_spares
    continue
  }
  lappend cells [list $name [$master getName] $area $loads $input $output]
}
puts "census: [llength $cells] hold delay cells, $free_spares free spares left out"

# Pick the end point that each cell serves
# Each cell serves the end point of its fanout with the worst hold slack.
# Where no end point has a hold check, the worst by setup is kept, so that
# the census can name it.
# Its delay is the mean over both edges of its own arc and of the wire to
# its loads, from the early arrivals.
set start_time [clock milliseconds]
set end_pin {}
set hold_names {}
foreach cell $cells {
  lassign $cell name master area loads input output
  dict set hold_names $name 1
  set input [get_pins -quiet [query_name $name]/$input]
  set output [get_pins -quiet [query_name $name]/$output]
  set end ""
  if {[llength $output]} {
    set fanout [get_fanout -from $output -endpoints_only]
    foreach check {slack_min slack_max} {
      set worst ""
      foreach pin $fanout {
        set slack [pin_time $pin $check]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
          set worst $slack
          set end $pin
        }
      }
      if {$end ne ""} {
        break
      }
    }
  }
  set delays {}
  if {[llength $input] && [llength $output]} {
    set targets [lsearch -all -inline -not [get_fanout -from $output -pin_levels 1] $output]
    foreach edge {rise fall} {
      set at_input [pin_time $input arrival_min_$edge]
      set at_loads [lmap pin $targets {pin_time $pin arrival_min_$edge}]
      set at_loads [lsearch -all -inline -not $at_loads ""]
      if {$at_input ne "" && [llength $at_loads]} {
        lappend delays [expr {[mean $at_loads] - $at_input}]
      }
    }
  }
  set delay [mean $delays]
  set end_name ""
  if {$end ne ""} {
    set end_name [get_full_name $end]
    dict set end_pin $end_name $end
  }
  puts $dump [join [list cell $name $master [format %.6f $area] $loads \
    [expr {$delay eq "" ? "" : [format %.3f $delay]}] $end_name] \t]
}
puts "census: [dict size $end_pin] end points served, found in [expr {([clock milliseconds] - $start_time) / 1000.0}] s"

# Walk the worst hold paths to each end point
# The slack before repair is estimated on each of the ten worst paths as
# its slack less the delay of the hold cells on it, each cell counted from
# its input to the next pin after its output.
set start_time [clock milliseconds]
set end_names [lsort [dict keys $end_pin]]
set end_pins [lmap name $end_names {dict get $end_pin $name}]
set count [llength $end_pins]
set paths {}
if {$count} {
  foreach path_end [find_timing_paths -to $end_pins -path_delay min -endpoint_path_count 10 \
      -unique_paths_to_endpoint -group_path_count [expr {10 * $count}]] {
    set end_name [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set points [get_property $path_end points]
    set pins [lmap point $points {get_full_name [$point pin]}]
    set arrivals [lmap point $points {$point arrival}]
    set cell_delay 0.0
    set cell_count 0
    for {set index 0} {$index < [llength $pins] - 1} {incr index} {
      set pin [lindex $pins $index]
      set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
      if {![dict exists $hold_names $inst] || ![string match $inst/* [lindex $pins $index+1]]} {
        continue
      }
      set next [expr {min($index + 2, [llength $pins] - 1)}]
      set cell_delay [expr {$cell_delay + ([lindex $arrivals $next] - [lindex $arrivals $index]) * 1e12}]
      incr cell_count
    }
    set start [lindex $points 0]
    dict lappend paths $end_name [list $slack [expr {$slack - $cell_delay}] $cell_count $cell_delay \
      [$start pin] [$path_end end_transition] [expr {[$path_end target_clk_delay] * 1e12}]]
  }
}

# Write each end point's worst path and estimate
set worst_start {}
foreach name $end_names {
  set pin [dict get $end_pin $name]
  if {![dict exists $paths $name]} {
    puts $dump [join [concat end [list $name] [pin_facts $pin] [lrepeat 12 ""]] \t]
    continue
  }
  set found [lsort -real -index 0 [dict get $paths $name]]
  set pre [tcl::mathfunc::min {*}[lmap path $found {lindex $path 1}]]
  lassign [lindex $found 0] slack - cell_count cell_delay start edge capture
  dict set worst_start $name [list $start $edge]
  puts $dump [join [concat end [list $name] [pin_facts $pin] [list [format %.3f $slack] [format %.3f $pre] \
    [llength $found] $cell_count [format %.3f $cell_delay] [format %.3f $capture] $edge [get_full_name $start]] \
    [pin_facts $start]] \t]
}
puts "census: [dict size $worst_start] end points with hold paths, walked in [expr {([clock milliseconds] - $start_time) / 1000.0}] s"

# Report the worst paths with derates and without
# The path reports give the launch side. The capture latency comes from the
# path ends, since the reports leave out the clock path of an output delay.
# Each end point's nominal path is taken from the same start point to the
# same edge at the end, where the worst nominal path starts elsewhere.
set start_time [clock milliseconds]
if {$count} {
  report_checks -to $end_pins -path_delay min -endpoint_path_count 1 -group_path_count $count \
    -format json > $out_dir/derated.json
  unset_timing_derate
  report_checks -to $end_pins -path_delay min -endpoint_path_count 1 -group_path_count $count \
    -format json > $out_dir/nominal.json
  set moved {}
  set worst_nominal {}
  foreach path_end [find_timing_paths -to $end_pins -path_delay min -endpoint_path_count 1 -group_path_count $count] {
    set name [get_full_name [get_property $path_end endpoint]]
    if {![dict exists $worst_start $name]} {
      continue
    }
    set row [list $name [format %.3f [get_property $path_end slack]] \
      [format %.3f [expr {[$path_end target_clk_delay] * 1e12}]]]
    lassign [dict get $worst_start $name] start edge
    if {[[lindex [get_property $path_end points] 0] pin] ne $start || [$path_end end_transition] ne $edge} {
      dict lappend moved [list $start $edge] [dict get $end_pin $name]
      dict set worst_nominal $name $row
      continue
    }
    puts $dump [join [concat nominal $row] \t]
  }

  # Time the moved end points again from their derated start point
  # An end point that has no such path keeps its worst nominal path.
  set matched_count 0
  dict for {key pins} $moved {
    lassign $key start edge
    set to [expr {$edge eq "^" ? "-rise_to" : "-fall_to"}]
    set from [expr {[get_property $start is_port] ? "-from" : "-through"}]
    set options [list $from $start $to $pins -path_delay min -endpoint_path_count 1 -group_path_count [llength $pins]]
    report_checks {*}$options -format json >> $out_dir/matched.json
    foreach path_end [find_timing_paths {*}$options] {
      set name [get_full_name [get_property $path_end endpoint]]
      puts $dump [join [list matched $name [format %.3f [get_property $path_end slack]] \
        [format %.3f [expr {[$path_end target_clk_delay] * 1e12}]]] \t]
      dict unset worst_nominal $name
      incr matched_count
    }
  }
  dict for {name row} $worst_nominal {
    puts $dump [join [concat nominal $row] \t]
  }
  puts "census: $matched_count end points timed again on their derated path without derates,\
    [dict size $worst_nominal] keep their worst nominal path"
}
puts "census: paths reported in [expr {([clock milliseconds] - $start_time) / 1000.0}] s"
puts $dump "done"
close $dump
puts "census: dump written to $out_dir"
