# Pin rows

# Return the ports that match a pattern, in bit order
proc bus_ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend found [list $name $bit]
    }
  }
  return [lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}]
}

# Place ports one track step apart along a die edge, from a start in um
proc place_port_row {ports edge layer start step} {
  set die [[ord::get_db_block] getDieArea]
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set die_ux [expr {[$die xMax] / double($scale)}]
  set die_uy [expr {[$die yMax] / double($scale)}]
  set position $start
  foreach port $ports {
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position $die_uy] }
      west { set location [list 0 $position] }
      east { set location [list $die_ux $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  return $position
}
