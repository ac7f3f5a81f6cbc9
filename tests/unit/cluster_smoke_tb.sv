// Cluster smoke test

`timescale 1ps / 1ps

module cluster_smoke_tb;

  import tte_pkg::*;

  localparam int HALF_PERIOD = 625;
  localparam int TIMEOUT_CYCLES = 200000;

  logic ck_core = 1'b0;
  logic rst = 1'b1;
  logic cmd_valid = 1'b0;
  logic [1:0] cmd_op = '0;
  logic [PAIR_ADDR_BITS-1:0] cmd_addr = '0;
  logic [63:0] cmd_data = '0;
  logic [TREE_BITS-1:0] cfg_trees = TREE_BITS'(1);
  logic cfg_forest = 1'b0;
  logic credit_valid;
  logic res_valid;
  logic [LANE_SUM_BITS-1:0] res_sum;
  logic res_credit = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;

  tte_cluster u_dut (
    .ck_core(ck_core),
    .rst(rst),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_addr(cmd_addr),
    .cmd_data(cmd_data),
    .cfg_trees(cfg_trees),
    .cfg_forest(cfg_forest),
    .credit_valid(credit_valid),
    .res_valid(res_valid),
    .res_sum(res_sum),
    .res_credit(res_credit),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #HALF_PERIOD ck_core = ~ck_core;

  typedef logic [7:0] sample_t [FEATURES];
  typedef logic signed [CLASSES-1:0][31:0] sums_t;

  logic [63:0] image [1 << PAIR_ADDR_BITS];
  sums_t expected [$];
  int errors = 0;
  int cycle = 0;
  int lane_credits = LANES;
  int lanes_busy_peak = 0;
  int vectors_seen = 0;
  int vector_cycles [$];
  int beat_index = 0;
  int credit_delay = 2;
  bit rst_seen = 1'b0;
  int unsigned random_state = 32'h1234_5678;
  sums_t received;
  sums_t want;

  // record builders
  function automatic logic [31:0] node(int feature, int threshold, bit default_right, int child);
    return {1'b0, 5'(feature), 8'(threshold), default_right, 10'(child), 7'd0};
  endfunction

  function automatic logic [31:0] leaf(int class_index, int score);
    return {1'b1, 12'd0, 3'(class_index), 16'(score)};
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state >> 8;
  endfunction

  // reference walk
  function automatic sums_t walk(sample_t x, int trees, bit forest);
    sums_t sums;
    logic [31:0] record;
    logic [7:0] value;
    logic [7:0] threshold;
    bit right;
    sums = '0;
    for (int tree = 0; tree < trees; tree++) begin
      record = tree[0] ? image[tree >> 1][63:32] : image[tree >> 1][31:0];
      while (!record[31]) begin
        value = x[record[30:26]];
        threshold = record[25:18];
        if (value == FEATURE_MISSING)
          right = record[17];
        else if (forest)
          right = !($signed(value) <= $signed(threshold));
        else
          right = !($signed(value) < $signed(threshold));
        record = right ? image[record[16:7]][63:32] : image[record[16:7]][31:0];
      end
      sums[record[18:16]] += 32'($signed(record[15:0]));
    end
    return sums;
  endfunction

  // advance to just after the next falling edge
  task automatic step();
    @(negedge ck_core);
    #1;
  endtask

  // command bus
  task automatic write_pair(int pair, logic [63:0] word);
    image[pair] = word;
    cmd_valid = 1'b1;
    cmd_op = CMD_NODE;
    cmd_addr = PAIR_ADDR_BITS'(pair);
    cmd_data = word;
    step();
    cmd_valid = 1'b0;
  endtask

  task automatic send_sample(sample_t x);
    while (lane_credits == 0)
      step();
    lane_credits--;
    if (LANES - lane_credits > lanes_busy_peak)
      lanes_busy_peak = LANES - lane_credits;
    expected.push_back(walk(x, int'(cfg_trees), cfg_forest));
    for (int beat = 0; beat < SAMPLE_BEATS; beat++) begin
      cmd_valid = 1'b1;
      cmd_op = CMD_SAMPLE;
      cmd_addr = PAIR_ADDR_BITS'(beat);
      for (int i = 0; i < 8; i++)
        cmd_data[8*i +: 8] = x[8*beat + i];
      step();
    end
    cmd_valid = 1'b0;
  endtask

  task automatic wait_results();
    int start;
    start = cycle;
    while (expected.size() != 0 || lane_credits != LANES) begin
      step();
      if (cycle - start > TIMEOUT_CYCLES) begin
        $error("timeout with %0d vectors outstanding", expected.size());
        $fatal(1, "FAIL");
      end
    end
  endtask

  task automatic check_vector(sums_t got, sums_t want, string name);
    for (int c = 0; c < CLASSES; c++) begin
      if (got[c] !== want[c]) begin
        errors++;
        $error("%s class %0d: got %0d, expected %0d", name, c, got[c], want[c]);
      end
    end
  endtask

  // Sample outputs at the falling edge. Inputs change 1 ps later, so the
  // monitors always run first and no process meets a rising edge.
  always @(posedge ck_core) begin
    cycle <= cycle + 1;
    rst_seen <= rst;
  end

  always @(negedge ck_core) begin
    if (rst_seen && (res_valid !== 1'b0 || credit_valid !== 1'b0)) begin
      errors++;
      $error("valid output during reset");
    end
  end

  // lane credits
  always @(negedge ck_core) begin
    if (!rst && credit_valid === 1'b1)
      lane_credits++;
  end

  // collect result vectors and return result credits
  always @(negedge ck_core) begin
    if (!rst && res_valid === 1'b1) begin
      received[beat_index] = 32'($signed(res_sum));
      beat_index++;
      if (beat_index == CLASSES) begin
        beat_index = 0;
        if (expected.size() == 0) begin
          errors++;
          $error("unexpected result vector");
        end else begin
          want = expected.pop_front();
          check_vector(received, want, $sformatf("vector %0d", vectors_seen));
        end
        vector_cycles.push_back(cycle);
        vectors_seen++;
        fork
          begin
            repeat (credit_delay) step();
            res_credit = 1'b1;
            step();
            res_credit = 1'b0;
          end
        join_none
      end
    end else if (!rst && beat_index != 0) begin
      errors++;
      $error("result vector broken after %0d beats", beat_index);
      beat_index = 0;
    end
  end

  task automatic reset_cluster(int cycles);
    rst = 1'b1;
    repeat (cycles) step();
    rst = 1'b0;
    lane_credits = LANES;
    beat_index = 0;
    expected.delete();
    step();
  endtask

  sample_t x;
  sums_t hand;
  int samples;
  int first;
  int last;

  initial begin
    $display("cluster smoke: LANES=%0d", LANES);
    reset_cluster(RESET_STRETCH);

    // small image, walks checked by hand
    $display("loading the hand-checked image");
    write_pair(0, {leaf(2, 7), node(0, 10, 1'b1, 2)});
    write_pair(1, {node(8, 20, 1'b0, 9), node(5, -3, 1'b0, 3)});
    write_pair(2, {leaf(1, -50), leaf(0, 100)});
    write_pair(3, {leaf(0, 1000), node(31, 0, 1'b1, 4)});
    write_pair(4, {leaf(3, 32767), leaf(7, -32768)});
    write_pair(9, {leaf(1, 5), leaf(1, 3)});
    cfg_trees = TREE_BITS'(4);
    cfg_forest = 1'b0;
    step();

    for (int i = 0; i < FEATURES; i++)
      x[i] = 8'(i);
    x[0] = 8'd5;
    x[5] = -8'sd10;
    x[8] = 8'd20;
    x[31] = 8'd0;
    hand = '{0: 100, 1: 5, 2: 7, 3: 32767, default: 0};
    check_vector(walk(x, 4, 1'b0), hand, "hand sample 1");
    send_sample(x);

    x[0] = FEATURE_MISSING;
    x[5] = -8'sd3;
    x[8] = FEATURE_MISSING;
    x[31] = -8'sd1;
    hand = '{0: 1000, 1: -47, 2: 7, default: 0};
    check_vector(walk(x, 4, 1'b0), hand, "hand sample 2");
    send_sample(x);
    wait_results();
    $display("hand samples 1 and 2 done, %0d errors", errors);

    // forest comparison and an odd tree count
    cfg_forest = 1'b1;
    step();
    x[0] = 8'd10;
    x[5] = -8'sd3;
    x[8] = 8'd20;
    x[31] = 8'd0;
    hand = '{0: 100, 1: 3, 2: 7, 7: -32768, default: 0};
    check_vector(walk(x, 4, 1'b1), hand, "hand sample 3");
    send_sample(x);
    wait_results();
    cfg_trees = TREE_BITS'(3);
    cfg_forest = 1'b0;
    step();
    x[0] = 8'd5;
    x[5] = -8'sd10;
    hand = '{0: 100, 2: 7, 3: 32767, default: 0};
    check_vector(walk(x, 3, 1'b0), hand, "hand sample 4");
    send_sample(x);
    wait_results();
    $display("hand samples 3 and 4 done, %0d errors", errors);

    // 32 trees of 8 records per path, four lanes busy
    $display("loading 32 trees of depth 8");
    for (int tree = 0; tree < 32; tree++) begin
      for (int level = 0; level < 8; level++) begin
        logic [31:0] left;
        logic [31:0] right;
        int pair;
        int child;
        pair = (level == 0) ? 1000 : 16 + tree * 7 + level - 1;
        child = 16 + tree * 7 + level;
        if (level == 7) begin
          left = leaf(next_random() % 8, int'(next_random() % 65536) - 32768);
          right = leaf(next_random() % 8, int'(next_random() % 65536) - 32768);
        end else begin
          left = node(next_random() % 32, int'(next_random() % 256) - 128, 1'(next_random() % 2), child);
          right = node(next_random() % 32, int'(next_random() % 256) - 128, 1'(next_random() % 2), child);
        end
        if (level == 0) begin
          if (tree[0])
            image[tree >> 1][63:32] = left;
          else
            image[tree >> 1][31:0] = left;
        end else begin
          write_pair(pair, {right, left});
        end
      end
    end
    for (int pair = 0; pair < 16; pair++)
      write_pair(pair, image[pair]);
    cfg_trees = TREE_BITS'(32);
    step();

    samples = 24;
    first = vectors_seen + LANES;
    last = vectors_seen + samples - 1;
    for (int s = 0; s < samples; s++) begin
      for (int i = 0; i < FEATURES; i++)
        x[i] = (next_random() % 16 == 0) ? FEATURE_MISSING : 8'(next_random());
      send_sample(x);
    end
    wait_results();
    $display("depth-8 run: %0d samples, peak lanes busy %0d, %0d errors", samples, lanes_busy_peak, errors);
    $display("depth-8 run: %0.1f cycles per sample from vector %0d to %0d", real'(vector_cycles[last] - vector_cycles[first]) / real'(last - first), first, last);
    if (lanes_busy_peak != LANES) begin
      errors++;
      $error("only %0d lanes were busy at once", lanes_busy_peak);
    end

    // reset in mid-walk, then traffic again
    $display("reset in mid-walk");
    send_sample(x);
    send_sample(x);
    repeat (40) step();
    reset_cluster(RESET_STRETCH);
    $display("slow result credits");
    credit_delay = 40;
    for (int s = 0; s < 6; s++) begin
      x[s] = 8'(s * 37);
      send_sample(x);
    end
    wait_results();

    if (errors == 0)
      $display("cluster_smoke: PASS, %0d vectors", vectors_seen);
    else
      $fatal(1, "cluster_smoke: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
