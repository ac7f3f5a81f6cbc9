# Top power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps, with supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins $SUPPLY_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width $RAIL_WIDTH -pitch $RAIL_PITCH -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $RAIL_WIDTH -pitch $RAIL_PITCH -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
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
