# Top settings of the 1 GHz speed grade, read over the top's own

# Floorplan
# The grade keeps release 1.3's die (the specification's 1 GHz speed grade,
# Floorplan and power grid): a top region 96.282 um wide beside the clusters.
set REGION_WIDTH 96.282

# Clock tree
# Each cluster clock pin is balanced to a target measured on the grade's own
# routed wires, which the generator writes beside these settings.
source [file join [file dirname [info script]] lazulite_tte_boundary.tcl]
