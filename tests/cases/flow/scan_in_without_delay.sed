# level: tte_cluster
# expect: input scan_in[0] has no input delay
/get_ports {scan_in\[\*\]}/d
