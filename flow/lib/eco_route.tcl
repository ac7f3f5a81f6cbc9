# ECO routing of the changed nets

# Runs on the patched DEF in a session of its own. Every net that keeps its
# wiring, clock nets first, is made special with its shapes as special
# wires, so that the router can neither rip nor move it, and only the nets
# listed in ECO_NETS are routed, between ECO_MIN_ROUTING_LAYER and
# ECO_MAX_ROUTING_LAYER.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/start.tcl
set block [ord::get_db_block]

# Read the nets to route
set stream [open $::env(ECO_NETS)]
set routed {}
foreach name [split [string trim [read $stream]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: no net $name"
  }
  dict set routed $name $net
}
close $stream

# Hold every other wire as special wiring, clock nets first
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set count 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}
set held 0
set shapes 0
foreach kind {CLOCK SIGNAL RESET SCAN TIEOFF ANALOG} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne $kind || [dict exists $routed [$net getName]]} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      continue
    }
    incr shapes [hold_net $net]
    incr held
  }
}
puts "eco route: $held nets held as special wiring, $shapes shapes, [dict size $routed] nets to route"

# Return the vias of a net whose M1 enclosure overhangs the M1 pins
# Nine points of each enclosure must lie on M1 of the pins that the net
# reaches, else the M1 mask changes with the via.
proc overhanging_vias {net} {
  set pin_boxes {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getRoutingLevel] == 1} {
        lappend pin_boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia] || [set via [$shape getTechVia]] eq "NULL"} {
      continue
    }
    lassign [$shape getViaXY] x y
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] != 1} {
        continue
      }
      set x0 [expr {$x + [$box xMin]}]
      set y0 [expr {$y + [$box yMin]}]
      set x1 [expr {$x + [$box xMax]}]
      set y1 [expr {$y + [$box yMax]}]
      set covered 1
      foreach px [list $x0 [expr {($x0 + $x1) / 2}] $x1] {
        foreach py [list $y0 [expr {($y0 + $y1) / 2}] $y1] {
          set inside 0
          foreach pin $pin_boxes {
            lassign $pin a b c d
            if {$px >= $a && $px <= $c && $py >= $b && $py <= $d} {
              set inside 1
              break
            }
          }
          if {!$inside} {
            set covered 0
          }
        }
      }
      if {!$covered} {
        lappend found [list $via $x $y]
      }
    }
  }
  return $found
}

# Route the changed nets
# Where a held wire stands in the way of a new pin access, the router leaves
# a violation that it cannot mend. Each net of the start that a violation
# names is then released from the held wiring and routed again with the
# changed nets, for at most ECO_ROUTE_ROUNDS rounds. Clock nets are never
# released, so that no sink's clock moves.
#
# A via onto a cell's M1 pin whose enclosure overhangs the pin changes the M1
# mask. Its cut is then blocked and its net routed again in the next round.
# Where the blocks leave a pin with no access at all, they are taken out
# again and the overhang is reported.
set_routing_layers -signal $ECO_MIN_ROUTING_LAYER-$ECO_MAX_ROUTING_LAYER
set released {}
set cut_blocks {}
set new_blocks {}
set blocking_allowed 1
proc route_changed_nets {} {
  global ECO_MIN_ROUTING_LAYER ECO_MAX_ROUTING_LAYER
  global_route -congestion_report_file $::env(BUILD_DIR)/5_4_eco.congestion.rpt -verbose
  detailed_route -output_drc $::env(BUILD_DIR)/5_4_eco.drc.rpt -bottom_routing_layer $ECO_MIN_ROUTING_LAYER \
    -top_routing_layer $ECO_MAX_ROUTING_LAYER -droute_end_iter 64 -verbose 1
}
# Release the held nets with M2 wiring near the given blocks
proc release_near {boxes} {
  global block routed released
  set reach 300
  set found 0
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set near 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getRoutingLevel] != 2} {
          continue
        }
        foreach box $boxes {
          if {[$sbox xMax] >= [$box xMin] - $reach && [$sbox xMin] <= [$box xMax] + $reach &&
              [$sbox yMax] >= [$box yMin] - $reach && [$sbox yMin] <= [$box yMax] + $reach} {
            set near 1
          }
        }
      }
    }
    if {$near} {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      $net clearSpecial
      dict set routed [$net getName] $net
      lappend released [$net getName]
      incr found
    }
  }
  return $found
}

for {set round 1} {1} {incr round} {
  if {[catch route_changed_nets failure]} {
    if {![llength $new_blocks]} {
      error $failure
    }
    set boxes [lmap obstruction $new_blocks {$obstruction getBBox}]
    set freed [release_near $boxes]
    puts "eco route: the blocked vias leave a pin with no access ($failure), $freed held nets near them released"
    if {!$freed || [catch route_changed_nets failure]} {
      puts "eco route: no access still ($failure), blocks taken out"
      foreach obstruction $new_blocks {
        odb::dbObstruction_destroy $obstruction
      }
      set cut_blocks [lrange $cut_blocks 0 end-[llength $new_blocks]]
      set blocking_allowed 0
      route_changed_nets
    }
  }
  set new_blocks {}
  set stream [open $::env(BUILD_DIR)/5_4_eco.drc.rpt]
  set report [read $stream]
  close $stream
  set markers [regexp -all -line {^violation type} $report]
  set blocking {}
  foreach {all name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set blocking $name $net
    }
  }
  puts "eco route: round $round, $markers violations, [dict size $blocking] held nets among them"
  if {!$markers} {
    set overhangs 0
    dict for {name net} $routed {
      set vias [overhanging_vias $net]
      if {![llength $vias] || $round >= $ECO_ROUTE_ROUNDS || !$blocking_allowed} {
        incr overhangs [llength $vias]
        continue
      }
      foreach entry $vias {
        lassign $entry via x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "CUT" && [$layer getName] eq [[[$via getBottomLayer] getUpperLayer] getName]} {
            lappend new_blocks [odb::dbObstruction_create $block $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      }
      puts "eco route: $name has [llength $vias] vias that overhang their M1 pins, routed again"
      odb::dbWire_destroy [$net getWire]
      set markers 1
    }
    lappend cut_blocks {*}$new_blocks
    if {$overhangs} {
      puts "eco route: $overhangs vias still overhang their M1 pins after $round rounds, which changes the M1 mask"
    }
    if {!$markers} {
      break
    }
    continue
  }
  if {![dict size $blocking] || $round >= $ECO_ROUTE_ROUNDS} {
    error "eco route: $markers violations left after $round rounds"
  }
  dict for {name net} $blocking {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    dict set routed $name $net
    lappend released $name
  }
}

# Check and write the routed nets
set unrouted 0
dict for {name net} $routed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "eco route: $name has no wiring"
    incr unrouted
  }
}
if {$unrouted} {
  error "eco route: $unrouted nets left unrouted"
}
foreach obstruction $cut_blocks {
  odb::dbObstruction_destroy $obstruction
}
set stream [open $::env(BUILD_DIR)/5_4_eco.released.nets w]
foreach name $released {
  puts $stream $name
}
close $stream
write_def $::env(BUILD_DIR)/5_4_eco.scratch.def
puts "eco route: [dict size $routed] nets routed on $ECO_MIN_ROUTING_LAYER to $ECO_MAX_ROUTING_LAYER, [llength $released] of them released from the held wiring"
