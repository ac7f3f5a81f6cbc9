# Hold cells by end point

set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/start.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
read_port_budgets
set block [ord::get_db_block]
set out [open $::env(REPORT) w]
puts $out "# Hold cells of $::env(DESIGN) in $::env(STAGE_IN), [file tail $::env(SDC)] at $corner"
puts $out "# Written by flow/lib/scan_hold_report.tcl"

# Return the loads of a cell's output, passing through buffers and hold cells
proc end_points {inst} {
  set ends {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        lappend ends [list port [$bterm getName]]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        set master [[$load_inst getMaster] getName]
        if {[regexp {^(HB\d|BUFx)} $master]} {
          lappend queue $load_inst
        } else {
          lappend ends [list $load $master]
        }
      }
    }
  }
  return $ends
}

# Name the kind of an end point
proc end_kind {end} {
  lassign $end iterm master
  if {$iterm eq "port"} {
    return "output port"
  }
  set pin [[$iterm getMTerm] getName]
  if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
    return "macro or block pin"
  }
  if {[string match SDF* $master] && $pin eq "SI"} {
    return "scan input"
  }
  if {[string match SDF* $master] && $pin eq "D"} {
    return "flop data input"
  }
  return "logic"
}

# Sort the hold cells by the kind of their end points
set counts [dict create]
set scan_inputs [dict create]
set hold_cells 0
set free_spares 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match HB* [$master getName]]} {
    continue
  }

  # Leave out the spare delay cells that drive nothing
  if {[info exists SPARE_PREFIX] && [string match ${SPARE_PREFIX}g* [$inst getName]] && ![llength [end_points $inst]]} {
    incr free_spares
    continue
  }
  incr hold_cells
  set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / 1e6}]
  set kinds [lsort -unique [lmap end [end_points $inst] {end_kind $end}]]
  set kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}]
  dict incr counts $kind
  if {$kind eq "scan input"} {
    foreach end [end_points $inst] {
      set iterm [lindex $end 0]
      dict set scan_inputs "[[$iterm getInst] getName]/SI" 1
    }
  }
}
puts $out [format "hold_cells %d" $hold_cells]
puts $out [format "free_spare_hold_cells %d" $free_spares]
puts $out [format "hold_cell_area_um2 %.2f" $hold_area]
dict for {kind count} $counts {
  puts $out [format "end_point %-18s %5d" "\"$kind\"" $count]
}
puts $out [format "scan_inputs_behind_hold_cells %d" [dict size $scan_inputs]]

# Break down each scan input's worst hold path
# The path report gives the leaf that clocks each end, its arrival, the
# launch's clock-to-QN, the library hold time and the hold cells' delay.
proc path_figures {pin} {
  with_output_to_variable report {
    report_checks -path_delay min -to [get_pins $pin] -format full_clock_expanded -digits 2
  }
  set lines [split $report "\n"]
  set side launch
  set previous ""
  set figures [dict create hold_delay 0.0 hold_count 0]
  foreach line $lines {
    if {[regexp {data arrival time} $line]} {
      set side capture
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time path master]} {
      set pin_name [lindex [split $path /] end]
      set clock_pin [expr {([string match SDF* $master] && $pin_name eq "CLK") \
        || ([string match tte_* $master] && [string match ck_* $pin_name])}]
      if {$clock_pin} {
        dict set figures ${side}_leaf [join [lrange [split $previous /] 0 end-1] /]
        dict set figures ${side}_clock $time
      } elseif {$side eq "launch" && ![dict exists $figures clock_to_q] && [dict exists $figures launch_clock]} {
        dict set figures clock_to_q $delay
      } elseif {$side eq "launch" && [string match HB* $master]} {
        dict set figures hold_delay [expr {[dict get $figures hold_delay] + $delay}]
        dict incr figures hold_count
      }
      set previous $path
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]?\s*input external delay} $line -> delay time]} {
      dict set figures launch_leaf "input port"
      dict set figures launch_clock $time
      dict set figures clock_to_q 0.0
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+library hold time} $line -> delay]} {
      dict set figures hold_time $delay
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty} $line -> delay]} {
      dict set figures uncertainty $delay
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> delay]} {
      dict set figures crpr $delay
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
      dict set figures slack $slack
    }
  }
  foreach key {launch_leaf launch_clock capture_leaf capture_clock clock_to_q hold_time slack} {
    if {![dict exists $figures $key]} {
      error "hold report: no $key in the path to $pin"
    }
  }
  return $figures
}

# List every scan input behind hold cells, then summarize
set rows {}
set same_leaf 0
foreach pin [lsort [dict keys $scan_inputs]] {
  set figures [path_figures $pin]
  dict with figures {
    set skew [expr {$capture_clock - $launch_clock}]
    set bare [expr {$slack - $hold_delay}]
    if {$launch_leaf eq $capture_leaf} {
      incr same_leaf
    }
    lappend rows [list $pin $launch_leaf $capture_leaf $skew $clock_to_q $hold_time $hold_count $hold_delay $slack $bare]
  }
}
set count [llength $rows]
puts $out [format "scan_inputs_on_the_same_leaf_as_their_launch %d of %d" $same_leaf $count]
if {$count} {
  foreach {name index} {skew 3 clock_to_q 4 hold_time 5 hold_delay 7 slack_without_hold_cells 9} {
    set values [lsort -real [lmap row $rows {lindex $row $index}]]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts $out [format "%-26s min %7.2f median %7.2f mean %7.2f max %7.2f ps" $name [lindex $values 0] \
      [lindex $values [expr {$count / 2}]] [expr {$sum / $count}] [lindex $values end]]
  }
}

# Print a sample, evenly spread over the names
set step [expr {max(1, $count / 20)}]
puts $out "\n# sample: capture pin, launch leaf, capture leaf, capture minus launch clock arrival,"
puts $out "# clock-to-QN, library hold time, hold cells and their delay, slack, slack less their delay (ps)"
for {set index 0} {$index < $count} {incr index $step} {
  lassign [lindex $rows $index] pin launch capture skew clock_to_q hold_time cells delay slack bare
  puts $out [format "%s  %s  %s  %6.2f  %6.2f  %6.2f  %d  %6.2f  %6.2f  %6.2f" \
    $pin $launch $capture $skew $clock_to_q $hold_time $cells $delay $slack $bare]
}
close $out
puts "hold report: $hold_cells hold cells and $free_spares free spare ones, $count scan inputs behind them, in $::env(REPORT)"
