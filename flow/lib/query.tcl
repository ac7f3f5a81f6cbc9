# Object queries

# Return the instances of a master in the order of the number after a keyword
# in their names, as in gen_bank[3] or u_cluster2
proc insts_by_index {master_name keyword} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set name [$inst getName]
    if {![regexp -nocase "${keyword}\\D{0,3}(\\d+)" $name -> index]} {
      error "no $keyword index in $name"
    }
    lappend found [list $inst $index]
  }
  return [lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}]
}

# Return the odb instances of the scan flops of a clock
proc scan_flops_of_clock {clock} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Convert database units to um
proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
