# Top power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place a VDD and VSS pair of M7 straps over every cluster's centre line
# Each cluster draws its current through the M6 supply pins along its middle,
# and its own thin M6 costs up to 13 mV over the few microns to a strap. The
# pitch is a whole fraction of the cluster pitch, and the offset puts the
# midpoint of a pair on the first cluster's centre. The channels differ by one
# M5 track, which moves the other pairs by less than 0.05 um.
set clusters [insts_by_index [lindex $BLOCK_NAMES 0] cluster]
set centres [lmap cluster $clusters {
  set box [$cluster getBBox]
  expr {[to_um [expr {[$box xMin] + [$box xMax]}]] / 2.0}
}]
set cluster_pitch [expr {([lindex $centres end] - [lindex $centres 0]) / ([llength $centres] - 1)}]
lassign $M7_STRAP m7_width m7_spacing
set m7_pitch [expr {round($cluster_pitch / $M7_PAIRS_PER_CLUSTER * 1000) / 1000.0}]
set core_lx [to_um [[[ord::get_db_block] getCoreArea] xMin]]
set pair_start [expr {[lindex $centres 0] - ($m7_width + $m7_spacing) / 2.0 - $core_lx}]
set m7_offset [expr {round(fmod($pair_start, $m7_pitch) * 1000) / 1000.0}]
puts [format "pdn: M7 pairs at %.3f um pitch, offset %.3f um, over cluster centres %s" \
  $m7_pitch $m7_offset [lmap centre $centres {format %.3f $centre}]]

# Build rails and straps, with supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins $SUPPLY_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width $RAIL_WIDTH -pitch $RAIL_PITCH -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $RAIL_WIDTH -pitch $RAIL_PITCH -offset 0 -followpins
foreach layer {M5 M6} {
  lassign [set ${layer}_STRAP] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
foreach layer {M8 M9} {
  lassign [set ${layer}_STRAP] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper cuts wider than the default arrays, which break the kit's
# via spacing rules on V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the SRAMs' M4 supply bars from the M5 straps
define_pdn_grid -name srams -macro -cells [list $SAMPLE_BUFFER_MASTER $RESULT_QUEUE_MASTER] \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid srams -layers {M4 M5}

# Join the clusters' M6 supply pins from the M7 straps above them
# The band's straps stop a row halo short of each cluster, so that wires to the
# pins on its south edge do not pass the ends of the straps.
define_pdn_grid -name clusters -macro -cells $BLOCK_NAMES -voltage_domains CORE \
  -halo [list 0 $SRAM_ROW_HALO 0 0]
add_pdn_connect -grid clusters -layers {M6 M7} -cut_pitch 0.078

pdngen
