# Scan chain restitch by clock leaf

# The first stitch runs by location, before the tree exists, so neighbours in
# a chain hang on different leaves and hold repair pads nearly every shift
# path. Here each clock's flops are taken leaf by leaf, latest leaf first, so
# that consecutive flops share a leaf and every step between leaves goes to
# an earlier or equally late clock. Leaves whose arrivals lie within
# SCAN_LEAF_WINDOW ps of each other are ordered by location instead.

source $::env(FLOW_DIR)/lib/scan_nets.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Return the net, behind buffers and inverters from start, that feeds a scan
# input
proc scan_entry_net {start flops} {
  set queue [list $start]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $flops [$inst getName]]} {
        return $net
      }
      if {[regexp {^(BUFx|HB\d|INVx)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  error "scan restitch: no scan input behind [$start getName]"
}

# Return an instance's centre in um
proc inst_centre {inst} {
  return [box_centre [$inst getBBox]]
}

# Return the centre of the pin that a chain enters its flops from
proc entry_centre {block blocks scan_in block_in block_out} {
  if {$block_in ne ""} {
    return [box_centre [[[lindex $blocks end] findITerm $block_out] getBBox]]
  }
  return [box_centre [[lindex [[$block findBTerm $scan_in] getBPins] 0] getBBox]]
}

# Order items from a point, each time to the nearest one left
proc nearest_tour {items from} {
  set tour {}
  while {[llength $items]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set point [lindex $item 1]
      set gap [distance $from $point]
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    set chosen [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend tour [lindex $chosen 0]
    set from [lindex $chosen 2]
  }
  return [list $tour $from]
}

# Group the chains by clock
set chains_of_clock [dict create]
set index 0
foreach chain $SCAN_CHAINS {
  dict lappend chains_of_clock [lindex $chain 2] $index
  incr index
}
set blocks {}
foreach master $BLOCK_NAMES {
  lappend blocks {*}[insts_by_index $master cluster]
}

set report [open $::env(BUILD_DIR)/scan_chains.rpt w]
set removed 0
dict for {clock chain_indexes} $chains_of_clock {
  set flops [scan_flops_of_clock $clock]
  set flop_names [dict create]
  foreach inst $flops {
    dict set flop_names [$inst getName] 1
  }

  # Find where each chain enters its flops and where it leaves them
  set entries {}
  foreach chain_index $chain_indexes {
    lassign [lindex $SCAN_CHAINS $chain_index] scan_in scan_out clock block_in block_out
    if {$block_in ne ""} {
      set start [[[lindex $blocks end] findITerm $block_out] getNet]
    } else {
      set start [[$block findBTerm $scan_in] getNet]
    }
    lappend entries [scan_entry_net $start $flop_names]
  }

  # Take the scan inputs off the old chains
  set old_nets {}
  foreach inst $flops {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
      $iterm disconnect
    }
  }
  # Take the output ports off the old chains' last flops
  # Repair may have moved functional loads onto any net that carries the old
  # last flop's value, the port's own net included, so the old drivers stay
  # wherever a load remains and each port gets a new buffer.
  foreach chain_index $chain_indexes {
    set port [$block findBTerm [lindex [lindex $SCAN_CHAINS $chain_index] 1]]
    lappend old_nets [$port getNet]
    $port disconnect
  }
  foreach net [lsort -unique $old_nets] {
    if {$net ni $entries} {
      incr removed [remove_dead_drivers $net]
    }
  }

  # Group the flops by leaf, with each leaf's mean clock arrival
  set leaves [dict create]
  foreach inst $flops {
    set leaf [net_driver [[$inst findITerm CLK] getNet]]
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    dict lappend leaves [$leaf getName] [list $inst $arrival]
  }
  set leaf_rows {}
  dict for {leaf members} $leaves {
    set sum 0.0
    set x 0.0
    set y 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 1]}]
      lassign [inst_centre [lindex $member 0]] member_x member_y
      set x [expr {$x + $member_x}]
      set y [expr {$y + $member_y}]
    }
    set count [llength $members]
    lappend leaf_rows [list $leaf [expr {$sum / $count}] [list [expr {$x / $count}] [expr {$y / $count}]]]
  }
  set leaf_rows [lsort -real -decreasing -index 1 $leaf_rows]

  # Cut the leaves into windows of near arrival, latest first
  set windows {}
  set window {}
  foreach row $leaf_rows {
    if {[llength $window] && [lindex $window 0 1] - [lindex $row 1] > $SCAN_LEAF_WINDOW} {
      lappend windows $window
      set window {}
    }
    lappend window $row
  }
  lappend windows $window

  # Visit the leaves of each window by location, and the flops of each leaf
  lassign [lindex $SCAN_CHAINS [lindex $chain_indexes 0]] scan_in scan_out clock block_in block_out
  set entry_point [entry_centre $block $blocks $scan_in $block_in $block_out]
  set point $entry_point
  set order {}
  foreach window $windows {
    set items [lmap row $window {list [lindex $row 0] [lindex $row 2] [lindex $row 2]}]
    lassign [nearest_tour $items $point] leaf_order point
    foreach leaf $leaf_order {
      set items [lmap member [dict get $leaves $leaf] {
        set centre [inst_centre [lindex $member 0]]
        list [lindex $member 0] $centre $centre
      }]
      lassign [nearest_tour $items $point] members point
      lappend order {*}$members
    }
  }

  # Share the order among the clock's chains, in equal parts
  set total [llength $order]
  set count [llength $chain_indexes]
  for {set group 0} {$group < $count} {incr group} {
    lassign [lindex $SCAN_CHAINS [lindex $chain_indexes $group]] scan_in scan_out clock block_in block_out
    set first [expr {$total * $group / $count}]
    set last [expr {$total * ($group + 1) / $count - 1}]
    set members [lrange $order $first $last]

    # Start the chain at the flop nearest its entry, and end it on the flop
    # nearest its output port among those with a synchronous reset that is
    # no synchronizer's first stage. The port paths then stay short, at the
    # cost of a step or two out of the leaf order.
    set entry_point [entry_centre $block $blocks $scan_in $block_in $block_out]
    set exit_point [box_centre [[lindex [[$block findBTerm $scan_out] getBPins] 0] getBBox]]
    set first_pick -1
    set first_distance inf
    set pick -1
    set pick_distance inf
    set index 0
    foreach inst $members {
      set centre [inst_centre $inst]
      set gap [distance $centre $entry_point]
      if {$gap < $first_distance} {
        set first_pick $index
        set first_distance $gap
      }
      set name [$inst getName]
      if {![regexp $SCAN_NOT_LAST_PATTERN $name] && [regexp $SCAN_LAST_PATTERN $name]} {
        set gap [distance $centre $exit_point]
        if {$gap < $pick_distance} {
          set pick $index
          set pick_distance $gap
        }
      }
      incr index
    }
    if {$pick < 0} {
      error "scan restitch: no flop with a reset to end the chain from $scan_in"
    }
    set moved [lindex $members $pick]
    set head [lindex $members $first_pick]
    set members [lsearch -all -inline -not -exact $members $moved]
    if {$head ne $moved} {
      set members [linsert [lsearch -all -inline -not -exact $members $head] 0 $head]
    }
    lappend members $moved

    # Link the flops from the entry net to a new port buffer
    set net [lindex $entries $group]
    set crossings 0
    set wire 0.0
    set longest 0.0
    set previous_leaf ""
    set previous_point ""
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [output_net [$inst findITerm QN]]
      set leaf [[net_driver [[$inst findITerm CLK] getNet]] getName]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr crossings
      }
      set centre [inst_centre $inst]
      if {$previous_point ne ""} {
        set step [distance $previous_point $centre]
        set wire [expr {$wire + $step}]
        set longest [expr {max($longest, $step)}]
      }
      set previous_leaf $leaf
      set previous_point $centre
    }
    set name [string map {[ _ ] {}} $scan_out]
    set port_net [odb::dbNet_create $block ${name}_leaf_port]
    [$block findBTerm $scan_out] connect $port_net
    set buffer [odb::dbInst_create $block [$db findMaster $SCAN_BUFFER_CELL] ${name}_leaf_buf]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$moved getLocation]
    $buffer setPlacementStatus PLACED

    set block_count [expr {$block_in ne "" ? [llength $blocks] : 0}]
    puts [format "scan restitch: %s to %s on %s, %d flops, %d blocks, %d leaf crossings, %.0f um between flops, longest step %.1f um" \
      $scan_in $scan_out $clock [llength $members] $block_count $crossings $wire $longest]
    puts $report "$scan_in $scan_out $clock flops [llength $members] blocks $block_count"
  }
  puts [format "scan restitch: %s has %d leaves in %d windows of %s ps" $clock [dict size $leaves] \
    [llength $windows] $SCAN_LEAF_WINDOW]
}
close $report
puts "scan restitch: $removed buffers, inverters and tie cells of the old chains removed"
