// Class sums

module tte_class_sums
  import tte_pkg::*;
(
  input  logic clk,
  input  logic clear,
  input  logic add_valid,
  input  logic [$clog2(CLASSES)-1:0] sum_class,
  input  logic [LEAF_SCORE_BITS-1:0] add_score,
  output logic [CLASSES-1:0][LANE_SUM_BITS-1:0] class_sums
);

  logic [LANE_SUM_BITS-1:0] sums [CLASSES];
  logic [CLASSES-1:0] seen;
  logic [LANE_SUM_BITS-1:0] class_sum;
  logic [LANE_SUM_BITS-1:0] total;

  // A class with no leaf yet reads as 0, so the sums need no clear of their own.
  assign class_sum = seen[sum_class] ? sums[sum_class] : '0;
  assign total = class_sum + LANE_SUM_BITS'($signed(add_score));

  for (genvar index = 0; index < CLASSES; index++) begin : g_class
    assign class_sums[index] = seen[index] ? sums[index] : '0;
  end

  always_ff @(posedge clk) begin
    if (clear)
      seen <= '0;
    else if (add_valid)
      seen[sum_class] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (add_valid)
      sums[sum_class] <= total;
  end

endmodule
