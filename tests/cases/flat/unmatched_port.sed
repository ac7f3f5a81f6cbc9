# level: tte_cluster
# input: sdc
# expect: constraint matches nothing
$a set_false_path -to [get_ports no_such_port]
