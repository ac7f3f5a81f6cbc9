// Node image loader

module tte_node_loader
  import tte_pkg::*;
(
  input  logic ck_core,

  input  logic node_start,
  input  logic [1:0] node_cluster,
  input  logic [PAIR_ADDR_BITS-1:0] node_address,
  input  logic node_write,

  output logic [CLUSTERS-1:0] write_valid,
  output logic [PAIR_ADDR_BITS-1:0] write_address
);

  logic [CLUSTERS-1:0] target;

  // latch the target and step the pair address once per written beat
  always_ff @(posedge ck_core) begin
    if (node_start) begin
      target <= CLUSTERS'(1) << node_cluster;
      write_address <= node_address;
    end else if (node_write) begin
      write_address <= write_address + PAIR_ADDR_BITS'(1);
    end
  end

  // send each written beat to the named cluster
  assign write_valid = node_write ? target : '0;

endmodule
