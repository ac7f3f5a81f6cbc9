# level: tte_cluster
# input: spef:tte_cluster
# expect: parasitics of tte_cluster
s/^\*5 _00005_$/*5 _00005_renamed/
