# level: tte_cluster
# input: spef:tte_cluster
# expect: unannotated driver
/^\*D_NET \*1 /,/^\*END/d
