# input: spef:lazulite_tte
# expect: boundary u_band0-u_cluster0 uses
# bound-level: lazulite_tte_1g
# Put 36.5 kohm into the last segment of the 1 GHz top's wire to the ck_core
# pin of u_cluster0, so that the cluster's registers are clocked about 180 ps
# later than its band registers and the boundary uses 274 to 288 ps on the
# grade's builds, between the bounds of the two grades. The net and the pin
# are named through the SPEF's name map, so that the case serves any build of
# the grade.
/^\*D_NET @net:u_cluster0/ck_core@ /,/^\*END/s/^\([0-9]* @net:u_cluster0/ck_core@:[0-9]* @inst:u_cluster0@:ck_core\) [0-9.e+-]*$/\1 36500/
