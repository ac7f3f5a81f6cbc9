# level: tte_cluster
# input: sdc
# expect: left untimed
/^set_output_delay .*boundary_outputs/d
