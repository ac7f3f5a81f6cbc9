# Top settings of the 1 GHz speed grade, read over the top's own

# Floorplan
# The grade keeps release 1.3's die (the specification's 1 GHz speed grade,
# Floorplan and power grid): a top region 96.282 um wide beside the clusters.
set REGION_WIDTH 96.282

# Clock tree
# Each cluster clock pin is balanced to a target measured on the grade's own
# routed wires, which the generator writes beside these settings.
source [file join [file dirname [info script]] lazulite_tte_boundary.tcl]

# Power grid
# The grade draws about a quarter more current than the 800 MHz steppings,
# whose top dropped 1.82% of the 2% allowed, so the M8 and M9 straps, which
# carry no signals, come at half the pitch.
set M8_STRAP {1.6 1.2 10.8 4.0}
set M9_STRAP {1.6 1.2 10.8 4.0}
