// Bank arbiter

module tte_bank_arbiter
  import tte_pkg::*;
(
  input  logic ck_core,
  input  logic rst,

  input  logic [LANES-1:0] request,
  input  logic [LANES-1:0][$clog2(BANK_WORDS)-1:0] request_word,
  input  logic [LANES-1:0] owner,
  output logic [LANES-1:0] grant,

  input  logic write_valid,
  input  logic [$clog2(BANK_WORDS)-1:0] write_word,

  output logic ram_enable,
  output logic ram_write,
  output logic [$clog2(BANK_WORDS)-1:0] ram_addr
);

  localparam int WORD_BITS = $clog2(BANK_WORDS);

  logic [LANES-1:0] after_last;
  logic [LANES-1:0] owner_request;
  logic [LANES-1:0] upper;
  logic [LANES-1:0] upper_first;
  logic [LANES-1:0] request_first;
  logic [LANES-1:0] rotate_pick;
  logic [LANES-1:0] lane_pick;
  logic [WORD_BITS-1:0] lane_word;

  // owner first
  assign owner_request = request & owner;

  // then round robin from the lane after the last one served
  assign upper = request & after_last;
  assign upper_first = upper & (~upper + LANES'(1));
  assign request_first = request & (~request + LANES'(1));
  assign rotate_pick = (|upper) ? upper_first : request_first;
  assign lane_pick = (|owner_request) ? owner_request : rotate_pick;

  // node writes come only while the lanes are idle, but take the bank anyway
  assign grant = write_valid ? '0 : lane_pick;

  always_ff @(posedge ck_core) begin
    if (rst)
      after_last <= '1;
    else if (!write_valid && (|request) && !(|owner_request))
      after_last <= ~(rotate_pick | (rotate_pick - LANES'(1)));
  end

  // address mux
  always_comb begin
    lane_word = '0;
    for (int lane = 0; lane < LANES; lane++)
      lane_word = lane_word | (request_word[lane] & {WORD_BITS{lane_pick[lane]}});
  end

  assign ram_enable = write_valid | (|request);
  assign ram_write = write_valid;
  assign ram_addr = write_valid ? write_word : lane_word;

endmodule
