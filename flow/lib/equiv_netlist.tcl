# Netlist for the equivalence check

source $::env(FLOW_DIR)/lib/start.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Remove the scan output ports, which the RTL ties low
set removed 0
foreach chain $SCAN_CHAINS {
  set port [$block findBTerm [lindex $chain 1]]
  if {$port eq "NULL"} {
    error "no scan output port [lindex $chain 1]"
  }
  $port disconnect
  odb::dbBTerm_destroy $port
  incr removed
}

# Tie the blocks' scan inputs low, as the RTL does
# The chains reach the blocks only through these pins, and the block's own
# check proves that they do nothing while scan_en is low.
set tied 0
set blocks {}
foreach master $BLOCK_NAMES {
  lappend blocks {*}[insts_by_index $master cluster]
}
if {[llength $blocks]} {
  set tie [odb::dbInst_create $block [$db findMaster $TIE_LOW_CELL] equiv_tie_low]
  set low [odb::dbNet_create $block equiv_low]
  [$tie findITerm L] connect $low
  foreach chain $SCAN_CHAINS {
    set block_in [lindex $chain 3]
    if {$block_in eq ""} {
      continue
    }
    foreach inst $blocks {
      set iterm [$inst findITerm $block_in]
      $iterm disconnect
      $iterm connect $low
      incr tied
    }
  }
}

# Write without the physical cells
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_ANTENNACELL CORE_SPACER ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
set out [expr {[info exists ::env(EQUIV_OUT)] ? $::env(EQUIV_OUT) : "3_2_place.equiv.v"}]
write_verilog -remove_cells $physical $::env(BUILD_DIR)/$out
puts "equiv netlist: $removed scan outputs removed, $tied block scan inputs tied low"
