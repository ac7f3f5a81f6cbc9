// Cluster command port

module tte_command_port
  import tte_pkg::*;
(
  input  logic ck_core,
  input  logic rst,
  input  logic scan_en,

  input  logic cmd_valid,
  input  logic [1:0] cmd_op,
  input  logic [PAIR_ADDR_BITS-1:0] cmd_addr,
  input  logic [63:0] cmd_data,
  input  logic [TREE_BITS-1:0] cfg_trees,
  input  logic cfg_forest,

  input  logic [LANES-1:0] lane_free,
  output logic [LANES-1:0] load,
  output logic [FEATURES*8-1:0] stage_features,
  output logic stage_busy,
  output logic [63:0] command_data,

  output logic [BANKS-1:0] write_valid,
  output logic [$clog2(BANK_WORDS)-1:0] write_word,

  output logic [TREE_BITS-1:0] trees,
  output logic forest
);

  localparam int BANK_BITS = $clog2(BANKS);

  logic valid_q;
  logic [1:0] op_q;
  logic [PAIR_ADDR_BITS-1:0] addr_q;
  logic [LANES-1:0] first_free;
  logic sample;
  logic node;
  logic first_beat;
  logic last_beat;
  logic stage_full;
  logic stage_clk;

  // boundary registers
  always_ff @(posedge ck_core) begin
    if (rst)
      valid_q <= 1'b0;
    else
      valid_q <= cmd_valid;
  end

  always_ff @(posedge ck_core) begin
    op_q <= cmd_op;
    addr_q <= cmd_addr;
    command_data <= cmd_data;
    trees <= cfg_trees;
    forest <= cfg_forest;
  end

  // decode
  assign sample = valid_q & (op_q == CMD_SAMPLE);
  assign node = valid_q & (op_q == CMD_NODE);
  assign first_beat = addr_q[1:0] == 2'd0;
  assign last_beat = addr_q[1:0] == 2'(SAMPLE_BEATS - 1);

  // Every sample is assembled in the staging register and copied whole into
  // a lane once one is free, so the top can send one sample more than there
  // are free lanes.
  tte_clock_gate u_stage_gate (
    .clk(ck_core),
    .enable(sample),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk)
    stage_features <= {command_data, stage_features[FEATURES*8-1:64]};

  always_ff @(posedge ck_core) begin
    if (rst) begin
      stage_busy <= 1'b0;
      stage_full <= 1'b0;
    end else begin
      if (sample && first_beat)
        stage_busy <= 1'b1;
      else if (|load)
        stage_busy <= 1'b0;
      if (sample && last_beat)
        stage_full <= 1'b1;
      else if (|load)
        stage_full <= 1'b0;
    end
  end

  // copy a full sample into the lowest free lane
  assign first_free = lane_free & (~lane_free + LANES'(1));
  assign load = stage_full ? first_free : '0;

  // node writes
  assign write_valid = node ? (BANKS'(1) << addr_q[BANK_BITS-1:0]) : '0;
  assign write_word = addr_q[PAIR_ADDR_BITS-1:BANK_BITS];

endmodule
