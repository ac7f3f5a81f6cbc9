# Clock insertion delay and skew across the hierarchy

# Load the design as the flat timing does
set check_name clock
set load_only 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

# Read the boundary budget of the sign-off level, in ps
# A boundary register pair must fit its arrival difference, the OCV on the
# part of the two trees below their common point (5% late on one side and 5%
# early on the other, as in the constraints) and the 35 ps setup uncertainty
# into the budget. No tighter figure is given for the skew inside one level,
# so every level is held to the budget less the uncertainty. The ck_reg
# registers get the same bound, although their period is 10 ns.
foreach name {CHECK_LEVEL CHECK_BOUNDS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fault "$name is not set"
    finish
  }
}
set bound_level $::env(CHECK_LEVEL)
set bounds_file $::env(CHECK_BOUNDS)
if {[catch {open $bounds_file} stream]} {
  fault "cannot read the bounds table: $stream"
  finish
}
set header {}
set rows {}
set problems {}
set number 0
while {[gets $stream line] >= 0} {
  incr number
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  if {![llength $header]} {
    set header $fields
    if {$header ne {level bound value unit source}} {
      lappend problems "$bounds_file:$number is no header of level, bound, value, unit and source"
    }
  } elseif {[llength $fields] != 5} {
    lappend problems "$bounds_file:$number has [llength $fields] fields, not 5"
  } elseif {[lindex $fields 0] eq $bound_level && [lindex $fields 1] eq "clock_boundary"} {
    lappend rows [list $number {*}$fields]
  }
}
close $stream
if {[llength $rows] != 1} {
  lappend problems "$bounds_file has [llength $rows] rows of clock_boundary for $bound_level, not 1"
} else {
  lassign [lindex $rows 0] number - - value unit
  if {$unit ne "ps" || ![string is double -strict $value] || !($value > 0 && $value < 1e6)} {
    lappend problems "$bounds_file:$number gives no clock_boundary in ps for $bound_level: '$value $unit'"
  }
}
if {[llength $problems]} {
  foreach problem $problems {
    fault $problem
  }
  finish
}
set boundary_budget [expr {double($value)}]
set setup_uncertainty 35.0
set ocv_fraction 0.05
set skew_bound [expr {$boundary_budget - $setup_uncertainty}]
puts [format "clock: bounds of %s from %s, boundary %.1f ps, skew %.1f ps" \
  $bound_level $bounds_file $boundary_budget $skew_bound]

# Take nominal arrivals
# The OCV derates of the constraints come off, because the boundary bound
# adds its own OCV term only for the unshared part of the two trees. Every
# arrival below is the late one of the nominal analysis, since the early one
# also differs by the port driver's faster slew.
unset_timing_derate

# Read the late arrival of one edge at a pin, empty where none is timed
proc arrival {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Sort register clock pins by level and clock
if {![dict exists $copies tte_cluster]} {
  fault "$top has no copy of tte_cluster"
  finish
}
set cluster_copies [dict get $copies tte_cluster]
set level_names [concat $cluster_copies [list $top]]
set level_of_pin {}
set pin_object {}
set register_pin {}
foreach clock {ck_core ck_reg} {
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
    set name [get_full_name $pin]
    set level $top
    foreach copy $cluster_copies {
      if {[string match "$copy/*" $name]} {
        set level $copy
      }
    }
    dict set level_of_pin $name [list $level $clock]
    dict set pin_object $name $pin
    dict set register_pin [get_full_name [get_cells -of_objects $pin]] $name
  }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $level_of_pin [get_full_name $pin]]} {
    fault "register clock pin [get_full_name $pin] has neither ck_core nor ck_reg"
  }
}
puts "clock: $label, [dict size $level_of_pin] register clock pins in [llength $level_names] levels"

# Measure each level
set level_rows {}
foreach level $level_names {
  foreach clock {ck_core ck_reg} {
    set values {}
    set earliest ""
    set latest ""
    dict for {name place} $level_of_pin {
      if {$place ne [list $level $clock]} {
        continue
      }
      set value [arrival [dict get $pin_object $name] rise]
      if {$value eq ""} {
        fault "no $clock arrival at $name"
        continue
      }
      if {$earliest eq "" || $value < [lindex $earliest 0]} {
        set earliest [list $value $name]
      }
      if {$latest eq "" || $value > [lindex $latest 0]} {
        set latest [list $value $name]
      }
      lappend values $value
    }
    if {![llength $values]} {
      if {$clock eq "ck_core" || $level eq $top} {
        fault "no $clock register found in $level"
      }
      continue
    }
    set minimum [lindex $earliest 0]
    set maximum [lindex $latest 0]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$maximum - $minimum}]
    set verdict [expr {$skew <= $skew_bound ? "PASS" : "FAIL"}]
    set entry ""
    if {$level ne $top} {
      set value [arrival [get_pins $level/$clock] rise]
      if {$value eq ""} {
        fault "no $clock arrival at the pin $level/$clock"
        set value 0.0
      }
      set entry [format ", %.1f at the pin" $value]
    }
    puts [format "clock: %s %s, %d pins, insertion delay min %.1f mean %.1f max %.1f ps%s, skew %.1f ps, bound %.1f, %s" \
      $level $clock [llength $values] $minimum $mean $maximum $entry $skew $skew_bound $verdict]
    puts "clock:   earliest [lindex $earliest 1], latest [lindex $latest 1]"
    if {$verdict eq "FAIL"} {
      fault [format "skew of %s %s is %.1f ps, over %.1f" $level $clock $skew $skew_bound]
    }
    lappend level_rows [format "level %s %s %s %d %.1f %.1f %.1f %.1f %.1f %s" $level $clock $corner \
      [llength $values] $minimum $mean $maximum $skew $skew_bound $verdict]
  }
}

# Trace the clock path of a register from the clock port
set path_cache {}
proc clock_path {name} {
  global path_cache pin_object
  if {![dict exists $path_cache $name]} {
    set pin [dict get $pin_object $name]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set pins {}
    if {$path ne "NULL" && $path ne ""} {
      set pins [lreverse [$path pins]]
    }
    dict set path_cache $name $pins
  }
  return [dict get $path_cache $name]
}

# Find the latency at the last pin that two clock paths share
# The earlier of the two edges there is taken, so that an inverting stage
# can only enlarge the unshared part. Without a shared pin the whole latency
# counts as unshared.
proc common_latency {first second} {
  set shared ""
  foreach a $first b $second {
    if {$a ne $b} {
      break
    }
    set shared $a
  }
  if {$shared eq ""} {
    return 0.0
  }
  set rise [arrival $shared rise]
  set fall [arrival $shared fall]
  if {$rise eq "" || $fall eq ""} {
    return ""
  }
  return [expr {min($rise, $fall)}]
}

# Find the registers at the far ends of a boundary pin
proc far_ends {pin direction} {
  global register_pin
  if {$direction eq "back"} {
    set cells [get_fanin -to $pin -flat -only_cells -startpoints_only]
  } else {
    set cells [get_fanout -from $pin -flat -only_cells -endpoints_only]
  }
  set found {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $register_pin $name]} {
      lappend found [dict get $register_pin $name]
    } elseif {$name eq ""} {
      lappend found "a port"
    } else {
      lappend found $name
    }
  }
  return $found
}

# Tell whether the top or the cluster ties a boundary pin to a constant
proc constant_pin {pin} {
  foreach driver [get_fanin -to $pin -flat -pin_levels 1] {
    if {![get_property $driver is_hierarchical] && [sta::pin_sim_logic_value $driver] in {0 1}} {
      return 1
    }
  }
  return 0
}

# Pair the band registers with the cluster's port registers
# Scan pins are left out, because they join the clusters into chains with
# each other and with the top's ports and carry no band register. Pins tied
# to a constant have no timed path and are only listed.
set boundary_rows {}
set pair_rows {}
foreach copy $cluster_copies {
  if {![regexp {(\d+)$} $copy -> index]} {
    fault "cluster copy $copy has no index to name its band"
    continue
  }
  set band u_band$index
  set pairs {}
  set constant_ports {}
  foreach pin [get_pins -of_objects [get_cells $copy]] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "ck_core" || [string match scan_* $port]} {
      continue
    }
    if {[constant_pin $pin]} {
      lappend constant_ports $port
      continue
    }
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "input"} {
      set outside [far_ends $pin back]
      set inside [far_ends $pin forward]
    } else {
      set outside [far_ends $pin forward]
      set inside [far_ends $pin back]
    }
    if {![llength $outside] || ![llength $inside]} {
      fault "boundary pin $name has no register on one side"
      continue
    }
    foreach top_end $outside {
      if {![dict exists $level_of_pin $top_end] || ![string match "$band.*" $top_end]} {
        fault "boundary pin $name reaches $top_end, not a register of $band"
        continue
      }
      foreach cluster_end $inside {
        if {![dict exists $level_of_pin $cluster_end] || ![string match "$copy/*" $cluster_end]} {
          fault "boundary pin $name reaches $cluster_end, not a register of $copy"
          continue
        }
        lappend pairs [list $port $top_end $cluster_end]
      }
    }
  }
  if {![llength $pairs]} {
    fault "no boundary register pair found at $copy"
    continue
  }

  # Hold each pair to the boundary budget
  set worst ""
  set widest ""
  set unshared_pairs 0
  set differences {}
  foreach pair $pairs {
    lassign $pair port top_end cluster_end
    set top_arrival [arrival [dict get $pin_object $top_end] rise]
    set cluster_arrival [arrival [dict get $pin_object $cluster_end] rise]
    if {$top_arrival eq "" || $cluster_arrival eq ""} {
      fault "no arrival at one end of the $port pair of $copy"
      continue
    }
    set top_path [clock_path $top_end]
    set cluster_path [clock_path $cluster_end]
    if {![llength $top_path] || ![llength $cluster_path]} {
      fault "no clock path to one end of the $port pair of $copy"
      continue
    }
    set common [common_latency $top_path $cluster_path]
    if {$common eq ""} {
      fault "no arrival at the common clock pin of the $port pair of $copy"
      continue
    }
    if {$common == 0.0} {
      incr unshared_pairs
    }
    set difference [expr {$cluster_arrival - $top_arrival}]
    set ocv [expr {$ocv_fraction * (($top_arrival - $common) + ($cluster_arrival - $common))}]
    lappend differences $difference
    lappend pair_rows [format "%s/%s %s %s %.2f %.2f %.2f %.2f" $copy $port $top_end $cluster_end \
      $top_arrival $cluster_arrival $difference $ocv]
    set used [expr {abs($difference) + $ocv + $setup_uncertainty}]
    set figures [list $used $difference $ocv $common $top_arrival $cluster_arrival $top_end $cluster_end]
    if {$worst eq "" || $used > [lindex $worst 0]} {
      set worst $figures
    }
    if {$widest eq "" || abs($difference) > abs([lindex $widest 1])} {
      set widest $figures
    }
  }
  if {$worst eq ""} {
    fault "no boundary pair of $copy could be measured"
    continue
  }

  # Print the boundary figures
  lassign $worst used difference ocv common top_arrival cluster_arrival top_name cluster_name
  set verdict [expr {$used <= $boundary_budget ? "PASS" : "FAIL"}]
  set mean [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
  puts [format "clock: boundary %s-%s, %d pairs, arrival difference (cluster minus top) mean %.1f, from %.1f to %.1f ps" \
    $band $copy [llength $pairs] $mean [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
  puts [format "clock: boundary %s-%s, worst pair uses %.1f ps: difference %.1f, OCV %.1f below a common point at %.1f, uncertainty %.1f, bound %.1f, %s" \
    $band $copy $used $difference $ocv $common $setup_uncertainty $boundary_budget $verdict]
  puts [format "clock:   %s at %.1f, %s at %.1f" $top_name $top_arrival $cluster_name $cluster_arrival]
  if {[llength $constant_ports]} {
    puts "clock:   constant pins left out: [lsort -dictionary $constant_ports]"
  }
  if {$unshared_pairs} {
    puts "clock:   $unshared_pairs pairs share no clock pin, so their whole latency counts"
  }
  if {$verdict eq "FAIL"} {
    fault [format "boundary %s-%s uses %.1f ps, over %.1f, the bound of %s" $band $copy $used $boundary_budget $bound_level]
  }
  lappend boundary_rows [format "boundary %s-%s %s %d %.1f %.1f %.1f %.1f %.1f %.1f %.1f %s" $band $copy $corner \
    [llength $pairs] $mean [lindex $widest 1] $difference $ocv $common $used $boundary_budget $verdict]
}

# Keep every pair's arrivals
set stream [open $out_dir/[join [list $top $mode $corner] _].pairs w]
puts $stream "# Boundary register pairs at $corner without derates, written by scripts/clock_check.tcl, in ps"
puts $stream "# pin top_register cluster_register top_arrival cluster_arrival difference ocv"
puts $stream [join $pair_rows \n]
close $stream

# Keep the figures for the summary
set summary [open $out_dir/[join [list $top $mode $corner] _].figures w]
puts $summary [join [concat $level_rows $boundary_rows] \n]
close $summary
finish
