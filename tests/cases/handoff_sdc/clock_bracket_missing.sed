# level: tte_cluster
# mode: shift
# expect: create_clock is not complete
s/^\(create_clock .*\)\]$/\1/
