# Scan chain stitch

source $::env(FLOW_DIR)/lib/scan_nets.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Order flops in strips, north in one strip and south in the next
proc snake_order {insts strip_width} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set strip [expr {int($x / $strip_width)}]
    lappend keyed [list $inst $strip [expr {$strip % 2 ? -$y : $y}]]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap entry $keyed {lindex $entry 0}]
}

# Group the chains by clock
set chains_of_clock [dict create]
set index 0
foreach chain $SCAN_CHAINS {
  dict lappend chains_of_clock [lindex $chain 2] $index
  incr index
}

# Find the hardened blocks that each chain passes through
set blocks {}
foreach master $BLOCK_NAMES {
  lappend blocks {*}[insts_by_index $master cluster]
}

set buffer_master [$db findMaster $SCAN_BUFFER_CELL]
set report [open $::env(BUILD_DIR)/scan_chains.rpt w]
dict for {clock chain_indexes} $chains_of_clock {

  # Split the clock's flops by x into equal groups, one a chain
  set flops [scan_flops_of_clock $clock]
  set keyed [lmap inst $flops {list $inst [[$inst getBBox] xMin]}]
  set flops [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]
  set count [llength $chain_indexes]
  set total [llength $flops]

  for {set group 0} {$group < $count} {incr group} {
    set chain [lindex $SCAN_CHAINS [lindex $chain_indexes $group]]
    lassign $chain scan_in scan_out clock block_in block_out
    set first [expr {$total * $group / $count}]
    set last [expr {$total * ($group + 1) / $count - 1}]
    set members [snake_order [lrange $flops $first $last] $SCAN_STRIP_WIDTH]

    # Run the snake the way that starts nearer the entry and ends nearer the
    # output port
    set entry [box_centre [[lindex [[$block findBTerm $scan_in] getBPins] 0] getBBox]]
    if {$block_in ne ""} {
      set entry [box_centre [[[lindex $blocks end] findITerm $block_out] getBBox]]
    }
    set exit [box_centre [[lindex [[$block findBTerm $scan_out] getBPins] 0] getBBox]]
    set forward [expr {[distance $entry [box_centre [[lindex $members 0] getBBox]]] \
      + [distance [box_centre [[lindex $members end] getBBox]] $exit]}]
    set backward [expr {[distance $entry [box_centre [[lindex $members end] getBBox]]] \
      + [distance [box_centre [[lindex $members 0] getBBox]] $exit]}]
    if {$backward < $forward} {
      set members [lreverse $members]
    }

    # End the chain on a flop with a synchronous reset that is no
    # synchronizer's first stage. Its scan output would else be a crossing of
    # its own, or stay unknown after reset in functional mode, where the RTL
    # ties the port low.
    set end [expr {[llength $members] - 1}]
    set swap $end
    while {$swap > 0 && ([regexp $SCAN_NOT_LAST_PATTERN [[lindex $members $swap] getName]] \
        || ![regexp $SCAN_LAST_PATTERN [[lindex $members $swap] getName]])} {
      incr swap -1
    }
    if {![regexp $SCAN_LAST_PATTERN [[lindex $members $swap] getName]]} {
      error "scan stitch: no flop with a reset to end the chain from $scan_in"
    }
    if {$swap != $end} {
      set moved [lindex $members $swap]
      set members [lreplace $members $swap $swap [lindex $members $end]]
      lset members $end $moved
    }

    # Enter the chain from its input port, then pass through the blocks
    set net [[$block findBTerm $scan_in] getNet]
    set block_count 0
    if {$block_in ne ""} {
      foreach inst $blocks {
        drive_input [$inst findITerm $block_in] $net
        set net [output_net [$inst findITerm $block_out]]
        incr block_count
      }
    }

    # Link the flops
    foreach inst $members {
      drive_input [$inst findITerm SI] $net
      set net [output_net [$inst findITerm QN]]
    }

    # Take the output port off its tie cell and drive it through a buffer
    set name [string map {[ _ ] {}} $scan_out]
    set port [$block findBTerm $scan_out]
    set old_net [$port getNet]
    $port disconnect
    if {$old_net ne "NULL"} {
      remove_dead_drivers $old_net
    }
    set port_net [odb::dbNet_create $block ${name}_port]
    $port connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buf]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set location [[lindex $members end] getLocation]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED

    puts "scan stitch: $scan_in to $scan_out on $clock, [llength $members] flops, $block_count blocks"
    puts $report "$scan_in $scan_out $clock flops [llength $members] blocks $block_count"
  }
}
close $report
