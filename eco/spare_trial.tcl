# Trial mapping of the B-stepping mask onto the base's spares

# Maps the mask's slots onto the free spares of the base's layout, so that
# the worst distance is least, wires them in this session only, and times
# C0 at the slow corner on placement estimates before and after. The trial
# fails where a spare lies beyond SPARE_TRIAL_DISTANCE um of its slot, or
# where the mask takes more than the C0 reserve.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/start.tcl
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set out $::env(TRIAL_OUT)
estimate_parasitics -placement
set before [c0_slacks]

# List the slots and the free spares
source $::env(ECO_DIR)/b_mask.tcl
set stream [open $out.slots.tsv w]
foreach slot $slots {
  lassign $slot name functions anchor
  puts $stream [join [list $name [join $functions ,] {*}$anchor] "\t"]
}
close $stream
set stream [open $out.spares.tsv w]
set free 0
foreach inst [$block getInsts] {
  if {![regexp "^${SPARE_PREFIX}(g\\d+)_(\\w+)\$" [$inst getName] -> group function]} {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loaded 1
    }
  }
  if {$loaded} {
    continue
  }
  set box [$inst getBBox]
  puts $stream [join [list [$inst getName] $function [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $group] "\t"]
  incr free
}
close $stream
puts "trial: [llength $slots] slots, $free free spares"

# Map them
if {[catch {exec $::env(PYTHON) $::env(ECO_DIR)/spare_map.py --slots $out.slots.tsv --spares $out.spares.tsv \
    --units $scale --max-distance $SPARE_TRIAL_DISTANCE --out $out.map} result]} {
  puts $result
  error "trial: the spares cannot serve the mask within $SPARE_TRIAL_DISTANCE um"
}
puts $result

# Wire the mask and time it
set touched {}
set ::env(ECO_MAP) $out.map
source $::env(ECO_DIR)/b_stepping.tcl
estimate_parasitics -placement
set after [c0_slacks]

# Report each arbiter's spares
set report [open $out.rpt w]
puts $report "# Trial mapping of the B-stepping mask on [file tail $::env(STAGE_IN)], written by eco/spare_trial.tcl"
puts $report "# slot, spare, function, distance from the slot's pins in um"
set distance_of {}
set stream [open $out.map]
foreach line [split [read $stream] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} {
    lassign [split $line "\t"] slot instance function group distance
    dict set distance_of $slot [list $instance $function $distance]
  }
}
close $stream
set worst 0.0
foreach slot $slots {
  set name [lindex $slot 0]
  lassign [dict get $distance_of $name] instance function distance
  set worst [expr {max($worst, $distance)}]
  if {[regexp {^root_(\d)} $name -> lane]} {
    set loads [llength [[$block findNet eco_root_n_$lane] getITerms]]
    puts $report [format "%-12s %-22s %-6s %6.2f  drives %d pins" $name $instance $function $distance [expr {$loads - 1}]]
  } else {
    puts $report [format "%-12s %-22s %-6s %6.2f" $name $instance $function $distance]
  }
}

# Report C0 and judge the trial
set faults 0
foreach kind [dict keys $before] {
  set taken [expr {[dict get $before $kind] - [dict get $after $kind]}]
  set line [format "trial: C0 %s slack %.1f ps before, %.1f ps with the mask, %.1f ps taken, reserve %.1f ps" \
    $kind [dict get $before $kind] [dict get $after $kind] $taken $C0_RESERVE_PS]
  puts $line
  puts $report "# $line"
  if {$taken > $C0_RESERVE_PS || [dict get $after $kind] < 0} {
    incr faults
  }
}
puts $report [format "# worst distance %.2f um, limit %.1f um" $worst $SPARE_TRIAL_DISTANCE]
close $report
puts [format "trial: worst distance %.2f um, report in %s.rpt" $worst $out]
if {$faults} {
  error "trial: the mask takes more C0 slack than the reserve, or fails setup"
}
