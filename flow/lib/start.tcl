# Stage start

set flow_dir $::env(FLOW_DIR)
source $flow_dir/$::env(DESIGN)/setup.tcl
source $flow_dir/lib/query.tcl
source $flow_dir/lib/save.tcl
source $flow_dir/lib/pins.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/inputs.tcl

# Take the router's own repair options and routed repair
# The routed stage repairs on extracted wires with a command that the router
# provides, so a router without such a hook stops there.
set HOLD_REPAIR_OPTIONS {}
proc repair_routed {setup_margin hold_margin extraction_rules} {
  error "route: no routed repair, which the router's repair hook provides"
}
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}

# Limit routing layers once tracks exist
proc set_layer_range {} {
  global MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
}
if {[info exists ::env(STAGE_IN)] || [info exists ::env(STAGE_DEF)]} {
  set_layer_range
}
