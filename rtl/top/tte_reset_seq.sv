// Core reset sequencer

module tte_reset_seq
  import tte_pkg::*;
(
  input  logic ck_core,
  input  logic rst_n_sync,
  output logic cluster_reset,
  output logic top_reset
);

  localparam logic [4:0] CLUSTER_COUNT = 5'(RESET_STRETCH);
  localparam logic [4:0] TOP_COUNT = 5'(RESET_STRETCH + TOP_RELEASE_DELAY);

  logic [4:0] count;

  // Count from the synchronizer's release, so that a pulse of any length on
  // the pin holds the clusters in reset for at least 17 cycles.
  always_ff @(posedge ck_core) begin
    if (!rst_n_sync) begin
      count <= '0;
      cluster_reset <= 1'b1;
      top_reset <= 1'b1;
    end else begin
      if (top_reset)
        count <= count + 5'd1;
      cluster_reset <= count < CLUSTER_COUNT;
      top_reset <= count < TOP_COUNT;
    end
  end

endmodule
