# level: tte_cluster
# mode: func
# expect: is no register clock pin
s#\(-reference_pin \[get_pins {[^}]*\)/CLK}#\1/D}#
