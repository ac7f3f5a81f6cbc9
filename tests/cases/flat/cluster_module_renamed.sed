# level: lazulite_tte
# input: netlist:tte_cluster
# expect: link of lazulite_tte
s/^module tte_cluster (/module tte_cluster_renamed (/
