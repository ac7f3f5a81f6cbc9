# B stepping: root-request mask of the bank arbiters

# Each arbiter b takes, for every lane l, eligible = request & (~root | idle),
# where idle is 1 while no lane asks bank b for a mid-walk read. The mask is
# described here as gate slots, each with the spare functions that can serve
# it, its pins and the point it belongs beside:
#   root_l     buf4          ~root of lane l, for the eight arbiters
#   pair_b_01  ao22          request_0 & ~root_0 | request_1 & ~root_1
#   pair_b_23  ao22          the same for lanes 2 and 3
#   idle_b     nor2          ~(pair_b_01 | pair_b_23)
#   mask_b_l   oa21 or oa22  (~root_l | idle_b) & request_l, onto the arbiter's
#                            pins; an OA22 keeps B2 on its low tie
# The request nets come from the arbiters' ports in the synthesized netlist,
# where synthesis keeps every arbiter whole, and ~root is the QN of each
# lane's root register.
set lanes 4
set banks 8
set block [ord::get_db_block]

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

# Return the mean place of a set of pins
proc pin_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Describe the slots: name, functions, anchor, pins as {pin net}, output net
# A net named eco_* is made by the ECO; any other is a net of the base.
set slots {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set flop [$block findInst "g_lane\[$lane\].u_lane.request_root\$_DFFE_PP_"]
  if {$flop eq "NULL"} {
    error "eco: no root register in lane $lane"
  }
  set qn [[$flop findITerm QN] getNet]
  lappend slots [list root_$lane {buf4} [pin_centre [list [$flop findITerm QN]]] \
    [list A [$qn getName]] eco_root_n_$lane]
}
set arbiter_sinks {}
for {set bank 0} {$bank < $banks} {incr bank} {
  set prefix "g_bank\[$bank\].u_arbiter/"
  set requests {}
  set all_sinks {}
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
    lappend requests [lindex $nets 0]
    dict set arbiter_sinks $bank $lane $pins
    lappend all_sinks {*}$pins
  }
  set centre [pin_centre $all_sinks]
  lappend slots [list pair_${bank}_01 {ao22} $centre \
    [list A1 [lindex $requests 0] A2 eco_root_n_0 B1 [lindex $requests 1] B2 eco_root_n_1] eco_walk_01_$bank]
  lappend slots [list pair_${bank}_23 {ao22} $centre \
    [list A1 [lindex $requests 2] A2 eco_root_n_2 B1 [lindex $requests 3] B2 eco_root_n_3] eco_walk_23_$bank]
  lappend slots [list idle_$bank {nor2} $centre [list A eco_walk_01_$bank B eco_walk_23_$bank] eco_idle_$bank]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend slots [list mask_${bank}_$lane {oa21 oa22} [pin_centre [dict get $arbiter_sinks $bank $lane]] \
      [list A1 eco_root_n_$lane A2 eco_idle_$bank B [lindex $requests $lane] B1 [lindex $requests $lane]] \
      eco_eligible_${bank}_$lane]
  }
}
