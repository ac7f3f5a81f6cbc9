# Top clock trees

# Estimate clock wires on M5, where the trunks run
set_wire_rc -clock -layer $CTS_WIRE_LAYER

# Build the trees of ck_core and ck_reg from SLVT buffers
# The clusters' clock pins are sinks whose own tree latency comes from their
# timing views.
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER \
  -max_slew $CTS_MAX_SLEW -apply_ndr root_only

# Move each leaf buffer of fenced registers into their fence
# A fence admits only its own members, so the builder leaves these buffers
# outside its edge, up to 35 um from their registers. Their leaf wires then
# reach 70 ps at the typical corner. A buffer whose registers all lie in one
# fence joins it at the centre of those registers.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $CTS_BUFFERS} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} {
    continue
  }
  set regions {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend regions [[$iterm getInst] getRegion]
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set regions [lsort -unique $regions]
  if {[llength $regions] != 1 || $regions eq "NULL"} {
    continue
  }
  set region [lindex $regions 0]
  set master [$inst getMaster]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$master getWidth] / 2.0)}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$master getHeight] / 2.0)}]
  $region addInst $inst
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "clock: $moved leaf buffers moved into the fences of their registers"

# Legalize the moved buffers
detailed_placement

# Balance each cluster's clock pin against its band registers
source $flow_dir/lazulite_tte/boundary.tcl
