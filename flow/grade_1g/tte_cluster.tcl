# Cluster settings of the 1 GHz speed grade, read over the cluster's own

# The grade's B-stepping change is in its RTL, so no C0 reserve is held for a
# mask built from spare cells (the specification's 1 GHz speed grade).
unset -nocomplain C0_RESERVE_PS

# Floorplan
# The grade keeps release 1.3's die (the specification's 1 GHz speed grade,
# Floorplan and power grid): its core of 89.424 x 103.68 um, in which the
# grade's cells start at 46.2% of the area left after the banks.
set CORE_SIZE {89.424 103.68}
