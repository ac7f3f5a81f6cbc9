# level: tte_cluster
# mode: func
# expect: port 'cmd_valdi' not found
0,/get_ports {cmd_valid}/s//get_ports {cmd_valdi}/
