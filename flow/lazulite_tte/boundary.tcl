# Cluster clock pins against the band registers

# The builder takes one latency per cluster pin from the slow view, the
# maximum over every sink with the banks among them, so the pin comes early
# for the cluster's port registers, and by more at the fast corner, where the
# boundary's hold is decided. Each pin is delayed by the mean difference of
# its register pairs at FF, taking the cluster's own latency to each port
# register from its final build. A pin that comes late is only reported.
# The placement estimate puts the pins later against the band registers than
# the routed wires do, by 3 to 17 ps (mean 7) over twelve pins of three
# builds, so the balance aims BOUNDARY_TARGET late. A build whose settings
# give BOUNDARY_TARGETS, measured on its own routed wires, aims each pin at
# its own figure instead.

# Read the cluster's latency to each port register
estimate_parasitics -placement
set port_latency {}
set stream [open $::env(BUILD_ROOT)/tte_cluster/tte_cluster_ff.ports]
foreach line [split [read $stream] \n] {
  if {[regexp {^([^#\s]\S*)\t(\S+)\t} $line -> port value]} {
    dict set port_latency $port $value
  }
}
close $stream

proc fast_arrival {pin} {
  sta::with_output_to_variable text {report_arrival -scene FF -digits 3 $pin}
  if {![regexp {\(ck_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no FF arrival of ck_core at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

set band_clock_pin {}
foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks ck_core]] {
  dict set band_clock_pin [get_full_name [get_cells -of_objects $pin]] $pin
}

proc boundary_difference {copy band} {
  global port_latency band_clock_pin
  set pin_arrival [fast_arrival [get_pins $copy/ck_core]]
  set differences {}
  foreach pin [get_pins -of_objects [get_cells $copy]] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "ck_core" || [string match scan_* $port] || ![dict exists $port_latency $port]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set cells [get_fanin -to $pin -flat -only_cells -startpoints_only]
    } else {
      set cells [get_fanout -from $pin -flat -only_cells -endpoints_only]
    }
    foreach cell $cells {
      if {![string match "$band.*" [get_full_name $cell]]} {
        continue
      }
      set clock_pin [dict get $band_clock_pin [get_full_name $cell]]
      set cluster_arrival [expr {$pin_arrival + [dict get $port_latency $port]}]
      lappend differences [expr {$cluster_arrival - [fast_arrival $clock_pin]}]
    }
  }
  if {![llength $differences]} {
    error "clock: no register pair between $band and $copy"
  }
  return [list [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}] [llength $differences]]
}

# Delay each pin by the buffer that comes closest, one stage at a time
# The buffers stand at the pin, behind the leaf's wire, whose delay the
# placement estimate overstates by up to 7 ps at FF where a weak buffer
# drives it. They join the band's fence, which fills the rows at the pin, and
# each choice is timed once legalized, since the legalizer otherwise puts
# them 28 um away, outside the fence, for 6 to 11 ps more.
set db [ord::get_db]
foreach inst [insts_by_index tte_cluster cluster] {
  set copy [$inst getName]
  regexp {(\d+)$} $copy -> index
  set band u_band$index
  set region [[ord::get_db_block] findInst [lindex [dict keys $band_clock_pin $band.*] 0]]
  set region [$region getRegion]
  # Take the pin's own target where the settings give one
  set target $BOUNDARY_TARGET
  if {[info exists BOUNDARY_TARGETS] && [dict exists $BOUNDARY_TARGETS $copy]} {
    set target [dict get $BOUNDARY_TARGETS $copy]
  }
  lassign [boundary_difference $copy $band] difference pairs
  puts [format "clock: %s against %s, %d pairs, mean difference %.1f ps at FF before balancing" $copy $band $pairs $difference]
  set added {}
  while {$target - $difference > $BOUNDARY_TOLERANCE && [llength $added] < $BOUNDARY_MAX_BUFFERS} {
    lassign [[$inst findITerm ck_core] getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell [lindex $BOUNDARY_DELAY_BUFFERS 0] -load_pins [get_pins $copy/ck_core] \
      -location [list [to_um $x] [to_um $y]] -buffer_name ${copy}_clock_delay -net_name ${copy}_clock_delay]
    set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
    if {$region ne "NULL"} {
      $region addInst $buffer
    }
    set best ""
    foreach master_name $BOUNDARY_DELAY_BUFFERS {
      $buffer swapMaster [$db findMaster $master_name]
      detailed_placement
      estimate_parasitics -placement
      set trial [lindex [boundary_difference $copy $band] 0]
      if {$best eq "" || abs($trial - $target) < abs([lindex $best 1] - $target)} {
        set best [list $master_name $trial]
      }
    }
    lassign $best master_name trial
    if {abs($trial - $target) >= abs($difference - $target)} {
      remove_buffers [get_cells [$buffer getName]]
      estimate_parasitics -placement
      break
    }
    $buffer swapMaster [$db findMaster $master_name]
    $buffer setDoNotTouch 1
    detailed_placement
    estimate_parasitics -placement
    set difference $trial
    lappend added $master_name
  }
  puts [format "clock: %s against %s, mean difference %.1f ps at FF after delay buffers {%s}, target %.1f" $copy $band \
    $difference [join $added] $target]
  if {$difference - $target > $BOUNDARY_TOLERANCE} {
    puts [format "clock: %s comes %.1f ps later than the target at FF, which a delay cannot mend" $copy \
      [expr {$difference - $target}]]
  }
}
