# file: rtl/top/tte_reg_front.sv
# check: netlist
# expect: reg_ack unknown
# The RTL run misses this case: the reset acts at the third ck_reg edge, and
# at the two edges before it the front end's case statement takes its
# default arm on the unknown state and clears reg_ack, which gates do not.
/if (rst) begin/,/end else begin/{
  /reg_ack <= 1'b0;/d
}
