# Top clock trees

# Estimate clock wires on M5, where the trunks run
set_wire_rc -clock -layer $CTS_WIRE_LAYER

# Build the trees of ck_core and ck_reg from SLVT buffers
# The clusters' clock pins are sinks whose own tree latency comes from their
# timing views.
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER \
  -max_slew $CTS_MAX_SLEW -apply_ndr root_only
