# level: tte_cluster
# expect: constraints leave endpoints, registers or outputs untimed
/^set_output_delay .*boundary_outputs/d
