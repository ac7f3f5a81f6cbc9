# Router repair options

# Keep hold repair to the end points that miss the margin
# By default laypnr's hold repair also pads end points that meet the margin
# narrowly, for coupling and variation that no sign-off limit asks for. In
# release 1.2 that padding put 562 of the cluster's 957 hold delay cells in at
# global route, where no end point missed the 5 ps margin.
set HOLD_REPAIR_OPTIONS {-hold_missed_only}

# Repair on the extracted wires
# laypnr's routed repair routes and extracts again after each of its rounds,
# and takes back a round that loses.
proc repair_routed {setup_margin hold_margin extraction_rules} {
  global HOLD_REPAIR_OPTIONS
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args $HOLD_REPAIR_OPTIONS -extract_args "-ext_model_file $extraction_rules"
}
