# Cluster clock tree

# Estimate clock wires on M5, where the trunks run
set_wire_rc -clock -layer $CTS_WIRE_LAYER

# Build the tree from SLVT buffers
# The banks stay on the tree as the builder places them, about 20 ps after
# the flops at the slow corner, which their 50 ps input hold tolerates with
# few hold buffers.
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER \
  -max_slew $CTS_MAX_SLEW -apply_ndr root_only
