# Stage checks

# Read an SDC in which every object query must match
# Only the queries written in the SDC itself are checked, not those made inside
# the procs that it calls, such as the port budget helper.
proc read_sdc_checked {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::sdc_checked_$query
    proc ::$query {args} [format {
      set found [uplevel 1 [list ::sdc_checked_%1$s {*}$args]]
      if {[info level] == 1 && [llength $found] == 0 && "-quiet" ni $args} {
        error "constraint matches nothing: %1$s $args"
      }
      return $found
    } $query]
  }
  set status [catch {read_sdc $file} message options]
  foreach query $queries {
    rename ::$query {}
    rename ::sdc_checked_$query ::$query
  }
  if {$status} {
    error "constraints in $file: $message"
  }
  puts "check: every object query in [file tail $file] matched"
}

# Return the signal pin shapes of an instance that miss the routing tracks of
# their layer, as layer and centre in um
proc pins_off_track {inst} {
  set block [ord::get_db_block]
  set transform [$inst getTransform]
  set missed {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        set grid [$block findTrackGrid $layer]
        set box [$shape getBox]
        $transform apply $box
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          set tracks [expr {$grid eq "NULL" ? {} : [$grid getGridY]}]
        } else {
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
          set tracks [expr {$grid eq "NULL" ? {} : [$grid getGridX]}]
        }
        if {[lsearch -sorted -integer $tracks $centre] < 0} {
          lappend missed "[[$iterm getMTerm] getName] on [$layer getName] at [to_um $centre]"
        }
      }
    }
  }
  return $missed
}

# Stop on a macro or block that is not fixed, outside the core, off the
# manufacturing grid, with a pin off its tracks, or over another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set manufacturing [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is [$inst getPlacementStatus], not FIRM or LOCKED"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $manufacturing || $y % $manufacturing} {
      lappend faults "$name at ([to_um $x], [to_um $y]) is off the manufacturing grid"
    }
    set missed [pins_off_track $inst]
    if {[llength $missed]} {
      lappend faults "$name has [llength $missed] pins off their tracks, first [lindex $missed 0]"
    }
  }

  # Compare each pair once
  set count [llength $macros]
  for {set i 0} {$i < $count} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] \
          && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }

  if {$count == 0} {
    lappend faults "no macro or block found"
  }
  foreach fault $faults {
    puts "check: macro fault, $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] macro faults"
  }
  puts "check: $count macros fixed, inside the core, on their tracks and apart"
}

# Stop on a supply pin that is not on its own net, or on a broken grid
proc check_supplies {} {
  set block [ord::get_db_block]
  set faults 0
  set checked 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      set net [$iterm getNet]
      set name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
      if {$name ne $expected} {
        if {$faults < 20} {
          puts "check: supply fault, [$inst getName]/[[$iterm getMTerm] getName] is on $name, not $expected"
        }
        incr faults
      }
      incr checked
    }
  }
  foreach net {VDD VSS} {
    set db_net [$block findNet $net]
    if {$db_net eq "NULL" || ![$db_net isSpecial] || [$db_net getSigType] ni {POWER GROUND}} {
      puts "check: supply fault, $net is missing or no special supply net"
      incr faults
    }
  }
  if {$checked == 0} {
    error "no supply pins found"
  }
  if {$faults} {
    error "$faults supply faults"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "check: $checked supply pins on VDD and VSS, grid connected"
}

# Stop on a timing endpoint, register or port that the constraints leave out
# Asynchronous reset inputs have no input delay, so each must instead be
# bounded by a set_max_delay path.
proc check_constraints_cover {async_inputs} {
  # Sort the inputs without a delay
  set report [file join $::env(BUILD_DIR) check_setup_inputs.rpt]
  check_setup -verbose -no_input_delay > $report
  # The report has one warning line and then the ports, one a line, indented.
  set missing {}
  set warnings 0
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*$} $line]} {
      continue
    } elseif {[regexp {^\s+(\S+)$} $line -> port]} {
      lappend missing $port
    } elseif {[regexp {^\S} $line] && $warnings == 0} {
      incr warnings
    } else {
      close $stream
      error "unread line in $report: $line"
    }
  }
  close $stream
  if {[llength $missing] && !$warnings || $warnings && ![llength $missing]} {
    error "unread report $report"
  }

  set faults {}
  foreach port $missing {
    if {$port ni $async_inputs} {
      lappend faults "input $port has no input delay"
      continue
    }
    set bounded 0
    foreach path_end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1] {
      if {[$path_end is_path_delay]} {
        set bounded 1
      }
    }
    if {!$bounded} {
      lappend faults "asynchronous input $port has no set_max_delay path"
    }
  }
  foreach fault $faults {
    puts "check: constraint fault, $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] constraint faults"
  }

  # Check endpoints, registers and outputs
  if {![check_setup -no_clock -unconstrained_endpoints -no_output_delay -multiple_clock -generated_clocks -loops]} {
    check_setup -verbose -no_clock -unconstrained_endpoints -no_output_delay -multiple_clock -generated_clocks -loops
    error "constraints leave endpoints, registers or outputs untimed"
  }
  puts "check: every endpoint and register timed, inputs without a delay: [expr {[llength $missing] ? $missing : {none}}]"
}

# Stop when C0 has less than its setup reserve
# The B-stepping ECO adds its mask in C0 and may add no stage, so the paths
# from the lanes' request registers to the banks' address and enable pins,
# and back through the grants into the lanes, keep C0_RESERVE_PS of slack
# from placement on.
proc c0_slacks {} {
  global LANE_REQUEST_PATTERN BANK_MASTER
  set request_regs {}
  set lane_regs {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp $LANE_REQUEST_PATTERN $name]} {
      lappend request_regs $cell
    }
    if {[string match {*u_lane.*} $name]} {
      lappend lane_regs $cell
    }
  }
  set bank_pins {}
  foreach cell [get_cells -hier *] {
    if {[get_property $cell ref_name] ne $BANK_MASTER} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![regexp {/(clk|wd_in\[\d+\])$} [get_full_name $pin]]} {
        lappend bank_pins $pin
      }
    }
  }
  set lane_data {}
  foreach pin [all_registers -data_pins] {
    if {[string match {*u_lane.*} [get_full_name $pin]]} {
      lappend lane_data $pin
    }
  }
  if {![llength $request_regs] || ![llength $bank_pins] || ![llength $lane_data]} {
    error "C0 check found [llength $request_regs] request registers, [llength $bank_pins] bank pins and [llength $lane_data] lane register inputs"
  }

  # Take the worst path of each kind
  set slacks {}
  foreach {kind ends} [list "request to bank" $bank_pins "grant return" $lane_data] {
    set paths [find_timing_paths -from $request_regs -to $ends -path_delay max -group_path_count 1]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      error "C0 check timed no $kind path"
    }
    dict set slacks $kind $slack
  }
  return $slacks
}

proc check_c0_reserve {stage} {
  global C0_RESERVE_PS
  set faults 0
  dict for {kind slack} [c0_slacks] {
    puts [format "check: %s C0 %s slack %.1f ps, reserve %.1f ps" $stage $kind $slack $C0_RESERVE_PS]
    if {$slack < $C0_RESERVE_PS} {
      incr faults
    }
  }
  if {$faults} {
    error "C0 keeps less than its B-stepping reserve of $C0_RESERVE_PS ps"
  }
}

# Stop on a cell whose outputs drive nothing
# A stitch or an ECO that moves loads away from a buffer or a hold delay cell
# leaves it in the netlist, where it costs area and leakage and switches for
# nothing. Physical-only cells have no signal outputs and are passed over.
proc check_unloaded_cells {stage} {
  global SPARE_PREFIX SPARE_GROUP SPARE_TIE_HIGH SPARE_TIE_LOW
  set spare_masters {}
  if {[info exists SPARE_PREFIX]} {
    set spare_masters [list $SPARE_TIE_HIGH $SPARE_TIE_LOW {*}[dict values $SPARE_GROUP]]
  }
  set unloaded {}
  set exempt 0
  set checked 0
  foreach inst [[ord::get_db_block] getInsts] {
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {![llength $outputs]} {
      continue
    }
    incr checked
    set loaded 0
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} {
          set loaded 1
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} {
          set loaded 1
        }
      }
    }

    # Spare gates and their tie cells may stand unloaded
    if {!$loaded && [llength $spare_masters] && [regexp "^${SPARE_PREFIX}g\\d+_\\w+\$" [$inst getName]]
        && [[$inst getMaster] getName] in $spare_masters} {
      incr exempt
      continue
    }
    if {!$loaded} {
      lappend unloaded "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  foreach cell [lrange $unloaded 0 19] {
    puts "check: $stage cell without a load, $cell"
  }
  if {[llength $unloaded]} {
    error "[llength $unloaded] of $checked cells drive no load after $stage"
  }
  puts "check: $stage every one of [expr {$checked - $exempt}] cells drives a load, $exempt spare cells exempted"
}
