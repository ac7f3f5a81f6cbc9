# file: rtl/top/tte_reg_front.sv
# expect: reg_ack unknown
/if (rst) begin/,/end else begin/{
  /reg_ack <= 1'b0;/d
}
