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

# Route the changed nets
# Where a held wire stands in the way of a new pin access, the router leaves
# a violation that it cannot mend. Each net of the start that a violation
# names is then released from the held wiring and routed again with the
# changed nets, for at most ECO_ROUTE_ROUNDS rounds.
set_routing_layers -signal $ECO_MIN_ROUTING_LAYER-$ECO_MAX_ROUTING_LAYER
set released {}
for {set round 1} {1} {incr round} {
  global_route -congestion_report_file $::env(BUILD_DIR)/5_4_eco.congestion.rpt -verbose
  detailed_route -output_drc $::env(BUILD_DIR)/5_4_eco.drc.rpt -bottom_routing_layer $ECO_MIN_ROUTING_LAYER \
    -top_routing_layer $ECO_MAX_ROUTING_LAYER -droute_end_iter 64 -verbose 1
  set stream [open $::env(BUILD_DIR)/5_4_eco.drc.rpt]
  set report [read $stream]
  close $stream
  set markers [regexp -all -line {^violation type} $report]
  set blocking {}
  foreach {all name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set blocking $name $net
    }
  }
  puts "eco route: round $round, $markers violations, [dict size $blocking] held nets among them"
  if {!$markers} {
    break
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
set stream [open $::env(BUILD_DIR)/5_4_eco.released.nets w]
foreach name $released {
  puts $stream $name
}
close $stream
write_def $::env(BUILD_DIR)/5_4_eco.scratch.def
puts "eco route: [dict size $routed] nets routed on $ECO_MIN_ROUTING_LAYER to $ECO_MAX_ROUTING_LAYER, [llength $released] of them released from the held wiring"
