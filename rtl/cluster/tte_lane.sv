// Cluster lane

module tte_lane
  import tte_pkg::*;
(
  input  logic ck_core,
  input  logic rst,
  input  logic scan_en,

  input  logic load,
  input  logic [FEATURES*8-1:0] load_features,
  input  logic [TREE_BITS-1:0] cfg_trees,
  input  logic cfg_forest,

  input  logic [BANKS-1:0] own_later,
  output logic [BANKS-1:0] request_bank,
  output logic [$clog2(BANK_WORDS)-1:0] request_word,
  input  logic [BANKS-1:0] request_grant,
  output logic [BANKS-1:0] return_bank,
  input  logic [63:0] return_pair,

  output logic lane_free,
  output logic hold_full,
  input  logic [$clog2(CLASSES)-1:0] read_class,
  input  logic read_release,
  output logic [LANE_SUM_BITS-1:0] read_sum
);

  localparam int THREAD_BITS = $clog2(THREADS);
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int WORD_BITS = PAIR_ADDR_BITS - BANK_BITS;
  localparam int CLASS_BITS = $clog2(CLASSES);
  localparam int FEATURE_BITS = $clog2(FEATURES);

  logic walking;
  logic finished;
  logic lane_done;
  logic move;
  logic lane_clk;
  logic feature_clk;
  logic hold_clk;
  logic [CLASSES-1:0][LANE_SUM_BITS-1:0] class_sums;
  logic [CLASSES-1:0][LANE_SUM_BITS-1:0] hold;
  logic [FEATURES*8-1:0] features;
  logic [WALK_LIMIT_BITS-1:0] quiet_reads;
  logic walk_stop;

  logic [THREADS-1:0] busy;
  logic [THREADS-1:0] ready;
  logic [THREADS-1:0] busy_next;
  logic [THREADS-1:0] ready_next;
  logic [THREADS-1:0] root;
  logic [THREADS-1:0] parity;
  logic [THREADS-1:0] direction;
  logic [THREADS-1:0][PAIR_ADDR_BITS-1:0] address;
  logic [THREADS-1:0][BANK_BITS-1:0] thread_bank;
  logic [THREADS-1:0][BANKS-1:0] thread_bank_select;
  logic [BANKS-1:0] own_next;

  logic [TREE_BITS-1:0] next_tree;
  logic all_started;
  logic [THREADS-1:0] idle_first;
  logic start_valid;

  logic [THREADS-1:0] current;
  logic [THREADS-1:0] candidates;
  logic pick_valid;
  logic pick_child;
  logic [THREADS-1:0] pick_thread;
  logic [THREADS-1:0] thread_pick;
  logic [BANKS-1:0] thread_pick_bank;
  logic [WORD_BITS-1:0] thread_pick_word;
  logic thread_pick_root;
  logic [THREAD_BITS-1:0] thread_pick_index;
  logic [BANKS-1:0] pick_bank;
  logic [WORD_BITS-1:0] pick_word;
  logic pick_root;
  logic [THREAD_BITS-1:0] pick_index;

  logic [BANKS-1:0] request_bank_q;
  logic request_root;
  logic [THREAD_BITS-1:0] request_thread;
  logic granted;

  logic c1_valid;
  logic c1_root;
  logic [THREAD_BITS-1:0] c1_thread;
  logic [BANKS-1:0] c1_bank;
  logic c2_valid;
  logic c2_root;
  logic [THREAD_BITS-1:0] c2_thread;
  logic [BANKS-1:0] c2_bank;
  logic c3_valid;
  logic c3_side;
  logic [THREAD_BITS-1:0] c3_thread;
  logic [63:0] c3_pair;

  logic [31:0] record;
  logic child_valid;
  logic leaf_valid;
  logic [PAIR_ADDR_BITS-1:0] child_address;

  logic c4_node_valid;
  logic c4_leaf_valid;
  logic [THREAD_BITS-1:0] c4_thread;
  logic [FEATURE_BITS-1:0] c4_feature;
  logic [7:0] c4_threshold;
  logic c4_default;
  logic [CLASS_BITS-1:0] c4_class;
  logic [LEAF_SCORE_BITS-1:0] c4_score;
  logic go_right;

  // A finished lane moves its sums into the holding registers and is free at
  // once. It waits only while the holding registers still hold an older
  // vector.
  assign move = ((walking & finished) | lane_done) & ~hold_full;

  // lane state, on the free-running clock
  always_ff @(posedge ck_core) begin
    if (rst) begin
      lane_free <= 1'b1;
      walking <= 1'b0;
      lane_done <= 1'b0;
      hold_full <= 1'b0;
    end else begin
      if (load)
        lane_free <= 1'b0;
      else if (move)
        lane_free <= 1'b1;
      if (load)
        walking <= 1'b1;
      else if (finished)
        walking <= 1'b0;
      if (move)
        lane_done <= 1'b0;
      else if (walking && finished)
        lane_done <= 1'b1;
      if (move)
        hold_full <= 1'b1;
      else if (read_release)
        hold_full <= 1'b0;
    end
  end

  // Keep the lane clock running in reset so that its control state clears,
  // and in the load cycle, when the lane is still free.
  tte_clock_gate u_lane_gate (
    .clk(ck_core),
    .enable(rst | ~lane_free | load),
    .scan_en(scan_en),
    .gated_clk(lane_clk)
  );

  tte_clock_gate u_feature_gate (
    .clk(ck_core),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(feature_clk)
  );

  tte_clock_gate u_hold_gate (
    .clk(ck_core),
    .enable(move),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  // take the whole sample from the staging register
  always_ff @(posedge feature_clk)
    features <= load_features;

  // start trees one at a time on the lowest idle thread
  assign all_started = next_tree == cfg_trees;
  assign idle_first = ~busy & (busy + THREADS'(1));
  assign start_valid = walking & ~all_started & ~(&busy) & ~walk_stop;
  assign finished = (all_started | walk_stop) & ~(|busy) & ~c4_leaf_valid;

  // Count the reads since the lane's last leaf. A well-formed image cannot
  // reach half the limit, so reaching it means a loop: the lane then stops
  // issuing and starting trees and lets its threads in flight drain.
  assign walk_stop = quiet_reads[WALK_LIMIT_BITS-1];

  always_ff @(posedge lane_clk) begin
    if (rst || load)
      quiet_reads <= '0;
    else if (!walk_stop) begin
      if (leaf_valid)
        quiet_reads <= '0;
      else if (granted)
        quiet_reads <= quiet_reads + WALK_LIMIT_BITS'(1);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (load)
      next_tree <= '0;
    else if (start_valid)
      next_tree <= next_tree + TREE_BITS'(1);
  end

  // record select, C3
  assign record = c3_side ? c3_pair[63:32] : c3_pair[31:0];
  assign child_valid = c3_valid & ~record[31];
  assign leaf_valid = c3_valid & record[31];
  assign child_address = record[16:7];

  // thread state
  always_comb begin
    busy_next = busy;
    ready_next = ready;
    if (granted)
      ready_next = ready_next & ~current;
    if (start_valid) begin
      busy_next = busy_next | idle_first;
      ready_next = ready_next | idle_first;
    end
    if (child_valid)
      ready_next[c3_thread] = 1'b1;
    if (leaf_valid)
      busy_next[c3_thread] = 1'b0;
    if (walk_stop) begin
      busy_next = busy_next & ~ready_next;
      ready_next = '0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      busy <= '0;
      ready <= '0;
    end else begin
      busy <= busy_next;
      ready <= ready_next;
    end
  end

  // thread requests and record sides
  always_ff @(posedge lane_clk) begin
    for (int thread = 0; thread < THREADS; thread++) begin
      if (start_valid && idle_first[thread]) begin
        address[thread] <= next_tree[PAIR_ADDR_BITS:1];
        root[thread] <= 1'b1;
        parity[thread] <= next_tree[0];
      end
      if (child_valid && c3_thread == THREAD_BITS'(thread)) begin
        address[thread] <= child_address;
        root[thread] <= 1'b0;
      end
      if (c4_node_valid && c4_thread == THREAD_BITS'(thread))
        direction[thread] <= go_right;
    end
  end

  // Ownership of the coming cycle, registered here to keep the phase counter's
  // fan-out off the picker path.
  always_ff @(posedge ck_core)
    own_next <= own_later;

  // pick the next request
  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      thread_bank[thread] = address[thread][BANK_BITS-1:0];
      thread_bank_select[thread] = BANKS'(1) << thread_bank[thread];
    end
  end

  assign candidates = ready & ~current;

  tte_thread_picker u_picker (
    .ready(candidates),
    .bank(thread_bank),
    .child_valid(child_valid),
    .child_bank(child_address[BANK_BITS-1:0]),
    .own_next(own_next),
    .pick_valid(pick_valid),
    .pick_child(pick_child),
    .pick_thread(thread_pick)
  );

  always_comb begin
    thread_pick_bank = '0;
    thread_pick_word = '0;
    thread_pick_root = 1'b0;
    thread_pick_index = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      thread_pick_bank = thread_pick_bank | (thread_bank_select[thread] & {BANKS{thread_pick[thread]}});
      thread_pick_word = thread_pick_word | (address[thread][PAIR_ADDR_BITS-1:BANK_BITS] & {WORD_BITS{thread_pick[thread]}});
      thread_pick_root = thread_pick_root | (root[thread] & thread_pick[thread]);
      thread_pick_index = thread_pick_index | (THREAD_BITS'(thread) & {THREAD_BITS{thread_pick[thread]}});
    end
  end

  assign pick_bank = pick_child ? (BANKS'(1) << child_address[BANK_BITS-1:0]) : thread_pick_bank;
  assign pick_word = pick_child ? child_address[PAIR_ADDR_BITS-1:BANK_BITS] : thread_pick_word;
  assign pick_root = pick_child ? 1'b0 : thread_pick_root;
  assign pick_index = pick_child ? c3_thread : thread_pick_index;
  assign pick_thread = pick_child ? (THREADS'(1) << c3_thread) : thread_pick;

  // Request register, C0. A request that loses stays ready in its thread and
  // competes again, so the register can take a better one in the next cycle.
  assign granted = |request_grant;
  assign request_bank = request_bank_q & {BANKS{~walk_stop}};

  always_ff @(posedge lane_clk) begin
    if (rst || walk_stop) begin
      request_bank_q <= '0;
      current <= '0;
    end else if (pick_valid) begin
      request_bank_q <= pick_bank;
      current <= pick_thread;
    end else if (granted) begin
      request_bank_q <= '0;
      current <= '0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (pick_valid) begin
      request_word <= pick_word;
      request_root <= pick_root;
      request_thread <= pick_index;
    end
  end

  // request tags through C1 and C2
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
    end else begin
      c1_valid <= granted;
      c2_valid <= c1_valid;
      c3_valid <= c2_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    c1_root <= request_root;
    c1_thread <= request_thread;
    c1_bank <= request_bank_q;
    c2_root <= c1_root;
    c2_thread <= c1_thread;
    c2_bank <= c1_bank;
  end

  assign return_bank = c2_bank;

  // Return register, C3. The record side is resolved here from the root bit,
  // one cycle early, to keep it off the C3 path.
  always_ff @(posedge lane_clk) begin
    c3_thread <= c2_thread;
    c3_side <= c2_root ? parity[c2_thread] : direction[c2_thread];
    c3_pair <= return_pair;
  end

  // compare and leaf stage, C4
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      c4_node_valid <= 1'b0;
      c4_leaf_valid <= 1'b0;
    end else begin
      c4_node_valid <= child_valid;
      c4_leaf_valid <= leaf_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    c4_thread <= c3_thread;
    c4_feature <= record[30:26];
    c4_threshold <= record[25:18];
    c4_default <= record[17];
    c4_score <= record[15:0];
    c4_class <= record[18:16];
  end

  tte_node_compare u_compare (
    .features(features),
    .feature_index(c4_feature),
    .threshold(c4_threshold),
    .default_right(c4_default),
    .forest(cfg_forest),
    .go_right(go_right)
  );

  tte_class_sums u_sums (
    .clk(lane_clk),
    .clear(load),
    .add_valid(c4_leaf_valid),
    .sum_class(c4_class),
    .add_score(c4_score),
    .class_sums(class_sums)
  );

  // holding registers, read one class a cycle by the result port
  always_ff @(posedge hold_clk)
    hold <= walk_stop ? {CLASSES{WALK_MARK}} : class_sums;

  assign read_sum = hold[read_class];

endmodule
