// Cluster result port

module tte_result_port
  import tte_pkg::*;
(
  input  logic ck_core,
  input  logic rst,
  input  logic rst_pin,

  input  logic [LANES-1:0] load,
  input  logic [LANES-1:0] lane_free,
  input  logic stage_busy,
  input  logic [LANES-1:0] hold_full,
  input  logic [LANES-1:0][LANE_SUM_BITS-1:0] read_sum,
  output logic [$clog2(CLASSES)-1:0] read_class,
  output logic [LANES-1:0] read_release,

  input  logic res_credit,
  output logic res_valid,
  output logic [LANE_SUM_BITS-1:0] res_sum,
  output logic credit_valid
);

  localparam int ENTRIES = 2 * LANES;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int CREDIT_BITS = $clog2(SUM_FIFO_VECTORS + 1);
  localparam int OWED_BITS = $clog2(LANES + 2);

  logic [ENTRIES-1:0][LANES-1:0] order;
  logic [COUNT_BITS-1:0] order_count;
  logic push;
  logic pop;

  logic [CREDIT_BITS-1:0] credits;
  logic credit_in;
  logic sending;
  logic head_ready;
  logic start;
  logic last;
  logic [LANE_SUM_BITS-1:0] beat_sum;

  logic [LANES-1:0] free_before;
  logic [LANES-1:0] freed;
  logic occupied;
  logic occupied_before;
  logic [OWED_BITS-1:0] owed;
  logic [OWED_BITS-1:0] owed_add;

  // Arrival order of the samples by lane, oldest in entry 0. A lane can have
  // one vector in its holding registers and one sample walking.
  assign push = |load;
  assign pop = last;

  always_ff @(posedge ck_core) begin
    if (rst)
      order_count <= '0;
    else
      order_count <= order_count + COUNT_BITS'(push) - COUNT_BITS'(pop);
  end

  always_ff @(posedge ck_core) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (pop && entry < ENTRIES - 1)
        order[entry] <= order[entry + 1];
      if (push && COUNT_BITS'(entry) == order_count - COUNT_BITS'(pop))
        order[entry] <= load;
    end
  end

  // start a vector when the oldest sample is held and a credit is held
  assign head_ready = (order_count != '0) && ((order[0] & hold_full) != '0);
  assign start = !sending && head_ready && (credits != '0);
  assign last = sending && (read_class == $clog2(CLASSES)'(CLASSES - 1));

  always_ff @(posedge ck_core) begin
    if (rst) begin
      credit_in <= 1'b0;
      credits <= CREDIT_BITS'(SUM_FIFO_VECTORS);
      sending <= 1'b0;
    end else begin
      credit_in <= res_credit;
      credits <= credits - CREDIT_BITS'(start) + CREDIT_BITS'(credit_in);
      if (start)
        sending <= 1'b1;
      else if (last)
        sending <= 1'b0;
    end
  end

  always_ff @(posedge ck_core) begin
    if (start)
      read_class <= '0;
    else if (sending)
      read_class <= read_class + 1'b1;
  end

  // The last class is taken into the output register at the same edge that
  // empties the holding registers.
  assign read_release = last ? order[0] : '0;

  always_comb begin
    beat_sum = '0;
    for (int lane = 0; lane < LANES; lane++)
      beat_sum = beat_sum | (read_sum[lane] & {LANE_SUM_BITS{order[0][lane]}});
  end

  // Lane credits. A credit is owed for every lane that becomes free. While
  // the cluster holds a sample, one more is owed for the staging register:
  // it is sent when a sample reaches an empty cluster and taken back when the
  // cluster empties, so the top ends with LANES credits again.
  always_ff @(posedge ck_core) begin
    if (rst) begin
      free_before <= '1;
      occupied_before <= 1'b0;
    end else begin
      free_before <= lane_free;
      occupied_before <= occupied;
    end
  end

  assign freed = lane_free & ~free_before;
  assign occupied = stage_busy | ~(&lane_free);

  always_comb begin
    owed_add = '0;
    for (int lane = 0; lane < LANES; lane++)
      owed_add = owed_add + OWED_BITS'(freed[lane]);
    if (occupied && !occupied_before)
      owed_add = owed_add + OWED_BITS'(1);
    if (!occupied && occupied_before)
      owed_add = owed_add - OWED_BITS'(1);
  end

  always_ff @(posedge ck_core) begin
    if (rst)
      owed <= '0;
    else
      owed <= owed + owed_add - OWED_BITS'(owed != '0);
  end

  // Output registers also clear on the reset pin itself, so that both valids
  // are 0 from the first edge of a reset.
  always_ff @(posedge ck_core) begin
    if (rst || rst_pin) begin
      res_valid <= 1'b0;
      credit_valid <= 1'b0;
    end else begin
      res_valid <= sending;
      credit_valid <= owed != '0;
    end
  end

  always_ff @(posedge ck_core)
    res_sum <= beat_sum;

endmodule
