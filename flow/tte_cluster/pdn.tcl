# Cluster power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps, with supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins $SUPPLY_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width $RAIL_WIDTH -pitch $RAIL_PITCH -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $RAIL_WIDTH -pitch $RAIL_PITCH -offset 0 -followpins
lassign $M5_STRAP width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $M6_STRAP width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the banks' M4 supply bars from the M5 straps
define_pdn_grid -name banks -macro -cells $BANK_MASTER -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
