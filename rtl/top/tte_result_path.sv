// Result adder and argmax

module tte_result_path
  import tte_pkg::*;
(
  input  logic ck_core,
  input  logic rst,

  input  logic [CLUSTERS-1:0] res_valid,
  input  logic [CLUSTERS-1:0][LANE_SUM_BITS-1:0] res_sum,
  output logic [CLUSTERS-1:0] res_credit,

  input  logic [3:0] classes,
  input  logic queue_full,
  input  logic [15:0] head_tag,

  output logic result_write,
  output logic [63:0] result_data,
  output logic error_walk
);

  logic [CLUSTERS-1:0] ready;
  logic [CLUSTERS-1:0][LANE_SUM_BITS-1:0] head_sum;
  logic start;
  logic pending;
  logic reading;
  logic [2:0] read_class;
  logic last_class;

  logic sum_valid;
  logic [2:0] sum_class;
  logic [CLUSTERS-1:0][LANE_SUM_BITS-1:0] sum;
  logic pair_valid;
  logic [2:0] pair_class;
  logic [1:0][LANE_SUM_BITS:0] pair;
  logic total_valid;
  logic [2:0] total_class;
  logic [SCORE_BITS-1:0] total;
  logic better;
  logic [SCORE_BITS-1:0] best;
  logic [2:0] best_class;
  logic head_marked;
  logic sum_marked;
  logic pair_marked;
  logic total_marked;
  logic walk_error;

  for (genvar k = 0; k < CLUSTERS; k++) begin : g_fifo
    tte_sum_fifo u_fifo (
      .ck_core(ck_core),
      .rst(rst),
      .res_valid(res_valid[k]),
      .res_sum(res_sum[k]),
      .read_class(read_class),
      .pop(reading & last_class),
      .ready(ready[k]),
      .read_sum(head_sum[k])
    );
  end

  // Start a vector once every cluster has one and the result queue has room.
  // One result is worked on at a time.
  assign start = (&ready) & ~pending & ~queue_full;
  assign last_class = read_class == 3'(CLASSES - 1);

  always_ff @(posedge ck_core) begin
    if (rst) begin
      pending <= 1'b0;
      reading <= 1'b0;
      read_class <= '0;
      res_credit <= '0;
    end else begin
      if (start) begin
        pending <= 1'b1;
        reading <= 1'b1;
      end else if (result_write) begin
        pending <= 1'b0;
      end
      if (reading) begin
        read_class <= read_class + 3'd1;
        if (last_class)
          reading <= 1'b0;
      end
      res_credit <= {CLUSTERS{reading & last_class}};
    end
  end

  // valid flags of the pipeline
  always_ff @(posedge ck_core) begin
    if (rst) begin
      sum_valid <= 1'b0;
      pair_valid <= 1'b0;
      total_valid <= 1'b0;
      result_write <= 1'b0;
    end else begin
      sum_valid <= reading;
      pair_valid <= sum_valid;
      total_valid <= pair_valid;
      result_write <= total_valid & (total_class == 3'(CLASSES - 1));
    end
  end

  // read one class from every cluster
  always_ff @(posedge ck_core) begin
    sum_class <= read_class;
    sum <= head_sum;
  end

  // Follow the walk limit's mark down the adder pipeline. Every class of a
  // marked vector holds the mark, so class 0 alone decides.
  always_comb begin
    head_marked = 1'b0;
    for (int k = 0; k < CLUSTERS; k++)
      head_marked = head_marked | (head_sum[k] == WALK_MARK);
  end

  always_ff @(posedge ck_core) begin
    sum_marked <= head_marked;
    pair_marked <= sum_marked;
    total_marked <= pair_marked;
  end

  always_ff @(posedge ck_core) begin
    if (total_valid && total_class == 3'd0)
      walk_error <= total_marked;
  end

  always_ff @(posedge ck_core) begin
    if (rst)
      error_walk <= 1'b0;
    else
      error_walk <= total_valid & (total_class == 3'(CLASSES - 1)) & walk_error;
  end

  // add the four clusters
  always_ff @(posedge ck_core) begin
    pair_class <= sum_class;
    pair[0] <= {sum[0][LANE_SUM_BITS-1], sum[0]} + {sum[1][LANE_SUM_BITS-1], sum[1]};
    pair[1] <= {sum[2][LANE_SUM_BITS-1], sum[2]} + {sum[3][LANE_SUM_BITS-1], sum[3]};
  end

  always_ff @(posedge ck_core) begin
    total_class <= pair_class;
    total <= {pair[0][LANE_SUM_BITS], pair[0]} + {pair[1][LANE_SUM_BITS], pair[1]};
  end

  // Keep the first largest score among the classes in use. Class 0 is always
  // in use and opens the search.
  assign better = (total_class == 3'd0) | (({1'b0, total_class} < classes) & ($signed(total) > $signed(best)));

  always_ff @(posedge ck_core) begin
    if (total_valid && better) begin
      best <= total;
      best_class <= total_class;
    end
  end

  // form the result beat
  assign result_data = walk_error ? {head_tag, 12'd0, 1'b1, 35'd0}
                                   : {head_tag, 13'd0, best_class, {(32 - SCORE_BITS){best[SCORE_BITS-1]}}, best};

endmodule
