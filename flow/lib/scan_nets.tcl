# Scan net helpers

# Return an output's net, making one for a pin that drives nothing
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set name "scan_[$inst getName]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Move an input pin onto a net
proc drive_input {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Centre of a box in um
proc box_centre {box} {
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Manhattan distance in um between two points
proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Return whether a cell only passes its input on
proc is_repeater {inst} {
  return [regexp {^(BUFx|HB\d)} [[$inst getMaster] getName]]
}

# Return the driving instance of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Return whether a net drives anything
proc net_has_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      return 1
    }
  }
  return 0
}

# Remove the buffers, inverters and tie cells that drove only a net that
# lost its loads
proc remove_dead_drivers {net} {
  set removed 0
  while {$net ne "NULL" && ![net_has_load $net] && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUFx|HB\d|INVx|TIE)} [[$driver getMaster] getName]]} {
      break
    }
    set input_net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input_net
  }
  return $removed
}
