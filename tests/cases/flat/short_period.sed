# level: lazulite_tte
# input: sdc
# expect: setup WNS
s/^create_clock -name ck_core -period 1250 /create_clock -name ck_core -period 1000 /
