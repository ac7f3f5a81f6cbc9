# Router repair options

# Keep hold repair to the end points that miss the margin
# By default laypnr's hold repair also pads end points that meet the margin
# narrowly, for coupling and variation that no sign-off limit asks for. In
# release 1.2 that padding put 562 of the cluster's 957 hold delay cells in at
# global route, where no end point missed the 5 ps margin.
set HOLD_REPAIR_OPTIONS {-hold_missed_only}
