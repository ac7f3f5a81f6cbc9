# B stepping: root-request mask of the bank arbiters

# Each arbiter b takes, for every lane l, eligible = request & (~root | idle),
# where idle is 1 while no lane asks bank b for a mid-walk read. The request
# nets come from the arbiters' ports in the synthesized netlist, where
# synthesis keeps every arbiter whole, and ~root is the QN of each lane's
# root register.
set lanes 4
set banks 8
set block [ord::get_db_block]
set db [ord::get_db]

# Read each arbiter's request nets from the synthesized netlist
set stream [open $::env(ECO_BASE_NETLIST)]
set text [read $stream]
close $stream
set request_nets {}
foreach {all bank nets} [regexp -all -inline \
    {tte_bank_arbiter\s+\\g_bank\[(\d+)\]\.u_arbiter\s*\([^;]*?\.request\(\{([^\}]*)\}\)} $text] {
  # the port lists bit 3 first
  set bits [lreverse [lmap net [split $nets ","] {string trim $net}]]
  if {[llength $bits] != $lanes} {
    error "eco: arbiter $bank has [llength $bits] request bits, not $lanes"
  }
  dict set request_nets $bank $bits
}
if {[dict size $request_nets] != $banks} {
  error "eco: found [dict size $request_nets] arbiters in $::env(ECO_BASE_NETLIST), not $banks"
}

# Follow a net through buffers to the pins of one arbiter
# Repair may have put buffers and hold cells between a lane and an arbiter.
# The database keeps the escapes of bracketed names, so they are compared
# without them.
proc arbiter_pins {net prefix} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [string map {"\\" ""} [$inst getName]]
    if {[string equal -length [string length $prefix] $prefix $name]} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[arbiter_pins [$output getNet] $prefix]
        }
      }
    }
  }
  return $found
}

# Make a cell beside a point and wire its pins
set eco_cells {}
proc eco_cell {name master_name x y pins} {
  global block db eco_cells
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend eco_cells $inst
  return $inst
}

proc eco_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists already"
  }
  return $net
}

# Find the centre of a set of instances
proc centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Buffer each lane's inverted root bit for the eight arbiters
set root_n {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set flop [$block findInst "g_lane\[$lane\].u_lane.request_root\$_DFFE_PP_"]
  if {$flop eq "NULL"} {
    error "eco: no root register in lane $lane"
  }
  set qn [[$flop findITerm QN] getNet]
  lassign [$flop getLocation] x y
  set net [eco_net eco_root_n_$lane]
  eco_cell eco_root_buffer_$lane BUFx4_ASAP7_75t_L $x $y [list A $qn Y $net]
  lappend touched $qn
  lappend root_n $net
}

# Mask each arbiter's root requests
for {set bank 0} {$bank < $banks} {incr bank} {
  set prefix "g_bank\[$bank\].u_arbiter/"
  set requests {}
  set sinks {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set name [lindex [dict get $request_nets $bank] $lane]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name for request $lane of arbiter $bank"
    }
    set pins [arbiter_pins $net $prefix]
    if {![llength $pins]} {
      error "eco: request $lane of arbiter $bank reaches no pin of the arbiter"
    }
    set nets [lsort -unique [lmap pin $pins {[$pin getNet] getName}]]
    if {[llength $nets] != 1} {
      error "eco: request $lane of arbiter $bank reaches the arbiter on [llength $nets] nets"
    }
    lappend requests [$block findNet [lindex $nets 0]]
    lappend sinks $pins
  }
  set insts [lsort -unique [lmap pin [concat {*}$sinks] {$pin getInst}]]
  lassign [centre $insts] x y

  # idle = no mid-walk request, from two AOI22 and an AND2
  set pair_01 [eco_net eco_walk_01_$bank]
  set pair_23 [eco_net eco_walk_23_$bank]
  set idle [eco_net eco_idle_$bank]
  eco_cell eco_mid_walk_01_$bank AOI22x1_ASAP7_75t_L $x $y [list \
    A1 [lindex $requests 0] A2 [lindex $root_n 0] B1 [lindex $requests 1] B2 [lindex $root_n 1] Y $pair_01]
  eco_cell eco_mid_walk_23_$bank AOI22x1_ASAP7_75t_L $x $y [list \
    A1 [lindex $requests 2] A2 [lindex $root_n 2] B1 [lindex $requests 3] B2 [lindex $root_n 3] Y $pair_23]
  eco_cell eco_idle_and_$bank AND2x2_ASAP7_75t_L $x $y [list A $pair_01 B $pair_23 Y $idle]

  # eligible = request & (~root | idle), moved onto the arbiter's pins
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set eligible [eco_net eco_eligible_${bank}_$lane]
    eco_cell eco_mask_${bank}_$lane OA21x2_ASAP7_75t_L $x $y [list \
      A1 [lindex $root_n $lane] A2 $idle B [lindex $requests $lane] Y $eligible]
    foreach pin [lindex $sinks $lane] {
      $pin disconnect
      $pin connect $eligible
    }
    lappend touched [lindex $requests $lane]
  }
}
puts "eco: [llength $eco_cells] cells added, [llength [lsort -unique $touched]] nets of the start rewired"
