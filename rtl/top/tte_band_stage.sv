// Band register stage

module tte_band_stage
  import tte_pkg::*;
#(
  parameter int SLOTS = 1
) (
  input  logic ck_core,

  input  logic rst_in,
  input  logic [SLOTS-1:0] cmd_valid_in,
  input  logic cmd_node_in,
  input  logic [PAIR_ADDR_BITS-1:0] cmd_addr_in,
  input  logic [63:0] cmd_data_in,
  input  logic [SLOTS-1:0][TREE_BITS-1:0] cfg_trees_in,
  input  logic cfg_forest_in,
  input  logic [SLOTS-1:0] res_credit_in,

  output logic rst_out,
  output logic [SLOTS-1:0] cmd_valid_out,
  output logic cmd_node_out,
  output logic [PAIR_ADDR_BITS-1:0] cmd_addr_out,
  output logic [63:0] cmd_data_out,
  output logic [SLOTS-1:0][TREE_BITS-1:0] cfg_trees_out,
  output logic cfg_forest_out,
  output logic [SLOTS-1:0] res_credit_out,

  input  logic [SLOTS-1:0] credit_valid_in,
  input  logic [SLOTS-1:0] res_valid_in,
  input  logic [SLOTS-1:0][LANE_SUM_BITS-1:0] res_sum_in,

  output logic [SLOTS-1:0] credit_valid_out,
  output logic [SLOTS-1:0] res_valid_out,
  output logic [SLOTS-1:0][LANE_SUM_BITS-1:0] res_sum_out
);

  // pass the reset on
  always_ff @(posedge ck_core)
    rst_out <= rst_in;

  // Clear the pulses with the reset that passes this stage, so that each
  // stage is cleared on the same cycles as the clusters beside it.
  always_ff @(posedge ck_core) begin
    if (rst_in) begin
      cmd_valid_out <= '0;
      res_credit_out <= '0;
      credit_valid_out <= '0;
      res_valid_out <= '0;
    end else begin
      cmd_valid_out <= cmd_valid_in;
      res_credit_out <= res_credit_in;
      credit_valid_out <= credit_valid_in;
      res_valid_out <= res_valid_in;
    end
  end

  // register the data
  always_ff @(posedge ck_core) begin
    cmd_node_out <= cmd_node_in;
    cmd_addr_out <= cmd_addr_in;
    cmd_data_out <= cmd_data_in;
    cfg_trees_out <= cfg_trees_in;
    cfg_forest_out <= cfg_forest_in;
    res_sum_out <= res_sum_in;
  end

endmodule
