# input: spef:tte_cluster
# expect: boundary u_band0-u_cluster0 uses
# Put 500 kohm into the last segment of the cluster's ck_core wire, in front
# of the root clock buffer, so that every cluster register is clocked far
# later than its band registers while the skew inside the cluster stays.
/^\*D_NET \*15719 /,/^\*END/s/^\([0-9]* \*15719:[0-9]* \*36551:A\) [0-9.e+-]*$/\1 500000/
