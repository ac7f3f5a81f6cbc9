# Scan flop swap

# Swap every plain flop for the scan flop of the same drive and Vt. ASAP7's
# SDFH has QN only, like DFFHQN, so D, CLK and QN keep their nets and each
# chain inverts at every stage. The masters differ in pins, so each flop is
# made anew under its own name.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $SCAN_ENABLE_PORT]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d+)(_ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFH$drive$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }

  # Note the nets, then replace the flop
  set name [$inst getName]
  set region [$inst getRegion]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$region ne "NULL"} {
    $region addInst $scan_inst
  }
  incr swapped
}
puts "scan swap: $swapped flops swapped"

# Stop if a plain flop is left, and count the reset synchronizer flops, whose
# asynchronous reset no ASAP7 scan flop has, so they stay off the chains
set unscanned 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFHQN* $master_name]} {
    error "flop [$inst getName] ($master_name) has no scan twin"
  }
  if {[string match DFFASR* $master_name]} {
    incr unscanned
  }
}
puts "scan swap: $unscanned flops with asynchronous reset left off the chains"

# Hold clock gates open during shift
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}
puts "scan swap: $gates clock gate test enables moved to $SCAN_ENABLE_PORT"
