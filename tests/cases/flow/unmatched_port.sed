# level: tte_cluster
# expect: constraint matches nothing
$a\
set_input_delay 100 -clock ck_core [get_ports cmd_ready]
