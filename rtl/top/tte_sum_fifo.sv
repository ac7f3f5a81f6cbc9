// Cluster sum FIFO

module tte_sum_fifo
  import tte_pkg::*;
(
  input  logic ck_core,
  input  logic rst,
  input  logic res_valid,
  input  logic [LANE_SUM_BITS-1:0] res_sum,
  input  logic [2:0] read_class,
  input  logic pop,
  output logic ready,
  output logic [LANE_SUM_BITS-1:0] read_sum
);

  localparam int DEPTH = SUM_FIFO_VECTORS * CLASSES;

  logic [LANE_SUM_BITS-1:0] sums [DEPTH];
  logic [4:0] write_pointer;
  logic [1:0] read_vector;

  // A vector is ready once all eight of its beats are in.
  assign ready = write_pointer[4:3] != read_vector;
  assign read_sum = sums[{read_vector[0], read_class}];

  always_ff @(posedge ck_core) begin
    if (rst) begin
      write_pointer <= '0;
      read_vector <= '0;
    end else begin
      if (res_valid)
        write_pointer <= write_pointer + 5'd1;
      if (pop)
        read_vector <= read_vector + 2'd1;
    end
  end

  always_ff @(posedge ck_core) begin
    if (res_valid)
      sums[write_pointer[3:0]] <= res_sum;
  end

endmodule
