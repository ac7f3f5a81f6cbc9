// Cluster bench

`timescale 1ns / 1ps

module tte_cluster_tb;

  import tte_pkg::*;

  localparam int RESET_CYCLES = 20;
  localparam int WATCHDOG_CYCLES = 20000;

  // Walk limit. A walk in a well-formed image reads at most 1,024 pair
  // words, so the reference walk calls a longer one a loop.
  localparam int WALK_LIMIT = 16384;
  localparam int WELL_FORMED_READS = 1024;
  localparam logic signed [31:0] WALK_MARK = -(32'sd1 <<< 27);
  localparam int LIMIT_WATCHDOG_CYCLES = 60000;
  localparam int LEAF_TREES = 256;
  localparam int GATE_TREES = 8;
  localparam int LIMIT_TREES = LEAF_TREES + GATE_TREES;
  localparam int LEAF_BASE = LIMIT_TREES / 2 + 4;
  localparam int GATE_BASE = LEAF_BASE + 8;
  localparam int LOOP_BASE = GATE_BASE + GATE_TREES;

  // Exact limit. Every tree's root leads to a gate pair, as in the limit
  // image, and the looping sample walks alone in one lane.
  localparam int COUNT_TREES = THREADS + 1;
  localparam int COUNT_GATE_BASE = 8;
  localparam int COUNT_LOOP_BASE = COUNT_GATE_BASE + COUNT_TREES;
  localparam int PARK_CYCLES = 64;

  // out-of-order finishing: a tree is one read or a long chain
  localparam int ORDER_TREES = 16;
  localparam int ORDER_STEPS = 24;
  localparam int ORDER_SAMPLES = 24;
  localparam int SPLIT_BASE = ORDER_TREES / 2;
  localparam int CHAIN_BASE = SPLIT_BASE + ORDER_TREES;

  // Shared rounds, a few long walks among many short ones. Trees 0 to 7
  // start on threads 0 to 7, so a long tree is one thread's long walk. Every
  // round starts in a different cycle of the ownership rotation.
  localparam int SHARE_TREES = 48;
  localparam int LONG_STEPS = 30;
  localparam int SHORT_STEPS = 1;
  localparam int BANK_STEP = 3;
  localparam int SHARE_ROUNDS = 4;
  localparam logic [THREADS-1:0] LONG_TREES [SHARE_ROUNDS] = '{8'h07, 8'h07, 8'h0E, 8'h0E};
  localparam int START_PHASE [SHARE_ROUNDS] = '{1, 3, 0, 2};

  // alone rounds: every walk below the root in one bank
  localparam int ALONE_TREES = 16;
  localparam int ALONE_STEPS = 7;

  // bounds
  localparam int TAIL_CYCLES = 20;
  localparam int START_SPREAD = (LANES - 1) * SAMPLE_BEATS;
  localparam int SPREAD_LIMIT = START_SPREAD + TAIL_CYCLES;
  localparam int READ_CYCLES = 4;
  localparam int GRANT_PERCENT = 90;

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
  logic [1:0] scan_out;

  tte_cluster dut (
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
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  typedef logic [7:0] sample_t [FEATURES];
  typedef logic signed [CLASSES-1:0][31:0] sums_t;

  real half_ns = 0.625;
  logic [63:0] image [1 << PAIR_ADDR_BITS];
  sums_t expected [$];
  int credit_cycles [$];
  int vector_starts [$];
  int errors = 0;
  int cycle = 0;
  int lane_credits = LANES;
  int vectors = 0;
  int opened = 0;
  int pulses = 0;
  int watchdog_cycles = WATCHDOG_CYCLES;
  int credit_delay = 2;
  int credit_due [$];
  int result_credits = 2;
  bit results_held = 1'b0;
  int beat_index = 0;
  logic in_reset = 1'b1;
  int unsigned random_state = 32'h5EED_0001;
  sums_t received;

  // take the clock period from the run
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      half_ns = period_ns / 2.0;
  end

  always #(half_ns) ck_core = ~ck_core;

  always @(posedge ck_core)
    cycle <= cycle + 1;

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

  function automatic logic [31:0] random_node(int child);
    return node(next_random() % FEATURES, int'(next_random() % 256) - 128, 1'(next_random()), child);
  endfunction

  // Reference walk from the record format. A sample with a walk longer
  // than any walk of a well-formed image gets the walk limit's mark.
  function automatic sums_t walk(sample_t x, int trees);
    sums_t sums;
    logic [31:0] record;
    logic [7:0] value;
    bit right;
    int reads;
    sums = '0;
    for (int tree = 0; tree < trees; tree++) begin
      record = tree[0] ? image[tree >> 1][63:32] : image[tree >> 1][31:0];
      reads = 1;
      while (!record[31]) begin
        if (reads > WELL_FORMED_READS) begin
          for (int c = 0; c < CLASSES; c++)
            sums[c] = WALK_MARK;
          return sums;
        end
        reads++;
        value = x[record[30:26]];
        if (value == FEATURE_MISSING)
          right = record[17];
        else if (cfg_forest)
          right = !($signed(value) <= $signed(record[25:18]));
        else
          right = !($signed(value) < $signed(record[25:18]));
        record = right ? image[record[16:7]][63:32] : image[record[16:7]][31:0];
      end
      sums[record[18:16]] += 32'($signed(record[15:0]));
    end
    return sums;
  endfunction

  function automatic sample_t random_sample();
    sample_t x;
    for (int i = 0; i < FEATURES; i++)
      x[i] = (next_random() % 16 == 0) ? FEATURE_MISSING : 8'(next_random());
    return x;
  endfunction

  // move to just after the next falling edge
  task automatic step();
    @(negedge ck_core);
    #0.001;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("cluster bench: FAIL %s", message);
  endfunction

  // watchdog
  always @(negedge ck_core) begin
    if (cycle > watchdog_cycles) begin
      $display("cluster bench: watchdog expired after %0d cycles", cycle);
      $display("BENCH FAIL");
      $fatal(1, "cluster bench: watchdog");
    end
  end

  // Count lane credits. A credit is owed only once a lane's sums are in its
  // holding registers, and a lane holds one vector, so the pulses never pass
  // the vectors sent plus LANES, nor the samples sent, plus one for the
  // staging register while the cluster holds a sample.
  function automatic int credit_bound();
    int lanes_freed;
    lanes_freed = (opened < vectors + LANES) ? opened : vectors + LANES;
    return lanes_freed + int'(opened > vectors);
  endfunction

  always @(negedge ck_core) begin
    if (!in_reset && credit_valid === 1'b1) begin
      lane_credits++;
      pulses++;
      credit_cycles.push_back(cycle);
      if (lane_credits > LANES + 1)
        fail($sformatf("lane credits reached %0d", lane_credits));
      if (pulses > credit_bound())
        fail($sformatf("credit pulse %0d with %0d samples sent and %0d vectors out", pulses, opened, vectors));
    end
  end

  // Collect result vectors, and queue each result credit to return
  // credit_delay cycles after its vector.
  always @(negedge ck_core) begin
    if (!in_reset && res_valid === 1'b1) begin
      if (beat_index == 0) begin
        vector_starts.push_back(cycle);
        if (result_credits == 0)
          fail($sformatf("vector %0d started with no result credit", vectors));
        result_credits--;
      end
      received[beat_index] = 32'($signed(res_sum));
      beat_index++;
      if (beat_index == CLASSES) begin
        beat_index = 0;
        check_vector(received);
        vectors++;
        credit_due.push_back(cycle + credit_delay);
      end
    end else if (!in_reset && beat_index != 0) begin
      fail($sformatf("result vector broken after %0d beats", beat_index));
      beat_index = 0;
    end
  end

  // return result credits one pulse at a time, unless they are held
  initial forever begin
    step();
    if (res_credit) begin
      res_credit = 1'b0;
    end else if (!results_held && credit_due.size() != 0 && cycle >= credit_due[0]) begin
      void'(credit_due.pop_front());
      result_credits++;
      res_credit = 1'b1;
    end
  end

  function automatic void check_vector(sums_t got);
    sums_t want;
    if (expected.size() == 0) begin
      fail("result vector with no sample");
      return;
    end
    want = expected.pop_front();
    for (int c = 0; c < CLASSES; c++)
      if (got[c] !== want[c])
        fail($sformatf("vector %0d class %0d: got %0d, expected %0d", vectors, c, $signed(got[c]), $signed(want[c])));
  endfunction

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

  task automatic send_beats(sample_t x, int first_beat, int last_beat);
    for (int beat = first_beat; beat <= last_beat; beat++) begin
      cmd_valid = 1'b1;
      cmd_op = CMD_SAMPLE;
      cmd_addr = PAIR_ADDR_BITS'(beat);
      for (int i = 0; i < 8; i++)
        cmd_data[8*i +: 8] = x[8*beat + i];
      step();
    end
    cmd_valid = 1'b0;
  endtask

  // spend a lane credit on a sample and predict its sums
  task automatic open_sample(sample_t x);
    if (lane_credits == 0)
      fail("no lane credit for a sample");
    lane_credits--;
    opened++;
    expected.push_back(walk(x, int'(cfg_trees)));
  endtask

  // wait for a lane credit, then send a whole sample
  task automatic send_sample(sample_t x, output int index, output int last_beat);
    while (lane_credits == 0)
      step();
    open_sample(x);
    index = opened - 1;
    send_beats(x, 0, SAMPLE_BEATS - 2);
    last_beat = cycle;
    send_beats(x, SAMPLE_BEATS - 1, SAMPLE_BEATS - 1);
  endtask

  task automatic wait_pulses(int target, int deadline, output int last_pulse);
    while (credit_cycles.size() < target && cycle < deadline)
      step();
    if (credit_cycles.size() < target) begin
      fail($sformatf("%0d credit pulses missing at cycle %0d", target - credit_cycles.size(), cycle));
      last_pulse = cycle;
    end else begin
      last_pulse = credit_cycles[target - 1];
    end
  endtask

  task automatic wait_empty();
    while (expected.size() != 0 || beat_index != 0)
      step();
    repeat (4) step();
    if (lane_credits != LANES)
      fail($sformatf("%0d lane credits held with the cluster empty", lane_credits));
  endtask

  // Chains. Both records of a chain pair point to the next pair, so the
  // banks that a walk reads do not depend on the sample. The last pair holds
  // two leaves, and the sample picks one.
  int next_word [BANKS];
  int long_entry [THREADS];
  int short_entry [SHARE_TREES];
  int alone_entry [BANKS];

  task automatic write_chain(int banks [$], int class_index, output int entry);
    int pairs [$];
    logic [31:0] left;
    logic [31:0] right;
    foreach (banks[level]) begin
      pairs.push_back(next_word[banks[level]] * BANKS + banks[level]);
      next_word[banks[level]]++;
    end
    foreach (pairs[level]) begin
      if (level == pairs.size() - 1) begin
        left = leaf(class_index, int'(next_random() % 2000) - 1000);
        right = leaf((class_index + 3) % CLASSES, int'(next_random() % 2000) - 1000);
      end else begin
        left = random_node(pairs[level + 1]);
        right = random_node(pairs[level + 1]);
      end
      write_pair(pairs[level], {right, left});
    end
    entry = pairs[0];
  endtask

  // Each step of a shared walk moves three banks on from its root's bank.
  // The lane then owns the next bank one cycle after the thread is ready
  // again, so every read goes through the thread picker.
  task automatic write_shared_chain(int tree, int steps, output int entry);
    int banks [$];
    for (int level = 1; level <= steps; level++)
      banks.push_back(((tree >> 1) + BANK_STEP * level) % BANKS);
    write_chain(banks, tree % CLASSES, entry);
  endtask

  task automatic load_image();
    int banks [$];
    $display("cluster bench: loading chains for %0d shared trees and %0d single banks", SHARE_TREES, BANKS);
    foreach (next_word[bank])
      next_word[bank] = (SHARE_TREES / 2 + BANKS - 1) / BANKS;
    foreach (long_entry[tree])
      write_shared_chain(tree, LONG_STEPS, long_entry[tree]);
    foreach (short_entry[tree])
      write_shared_chain(tree, SHORT_STEPS, short_entry[tree]);
    foreach (alone_entry[bank]) begin
      banks.delete();
      repeat (ALONE_STEPS)
        banks.push_back(bank);
      write_chain(banks, bank, alone_entry[bank]);
    end
  endtask

  // point every root at a chain
  task automatic write_roots(int trees, int entries [$]);
    for (int pair = 0; pair < trees / 2; pair++)
      write_pair(pair, {random_node(entries[2 * pair + 1]), random_node(entries[2 * pair])});
    cfg_trees = TREE_BITS'(trees);
    step();
  endtask

  // Alone, a lane issues one read a cycle, and its longest walk needs four
  // cycles a read.
  function automatic int alone_limit(int reads, int longest);
    return reads + READ_CYCLES * longest + TAIL_CYCLES;
  endfunction

  task automatic check_alone(string name, int taken, int limit);
    $display("cluster bench: %s took %0d cycles (limit %0d)", name, taken, limit);
    if (taken > limit)
      fail($sformatf("%s took %0d cycles, limit %0d", name, taken, limit));
  endtask

  // Four lanes walk the same sample. A fifth sample stops after its third
  // beat, so the cluster never empties and every lane's release sends a
  // credit pulse.
  task automatic run_share_round(logic [THREADS-1:0] long_trees, int start_phase);
    sample_t x;
    sample_t late;
    int entries [$];
    int reads;
    int longest;
    int finish_limit;
    int pulses;
    int first_beat;
    int stage_pulse;
    int lane_pulse [LANES];
    int spread;
    int finish;
    int last_beat;

    // choose the chains and count the reads of one lane
    reads = 0;
    longest = SHORT_STEPS + 1;
    for (int tree = 0; tree < SHARE_TREES; tree++) begin
      if (tree < THREADS && long_trees[tree]) begin
        entries.push_back(long_entry[tree]);
        reads += LONG_STEPS + 1;
        longest = LONG_STEPS + 1;
      end else begin
        entries.push_back(short_entry[tree]);
        reads += SHORT_STEPS + 1;
      end
    end
    finish_limit = (reads * 100 + GRANT_PERCENT - 1) / GRANT_PERCENT + TAIL_CYCLES + START_SPREAD;
    $display("cluster bench: share, long walks in trees %b, %0d reads a lane, phase %0d", long_trees, reads, start_phase);
    write_roots(SHARE_TREES, entries);

    // start in a chosen cycle of the ownership rotation
    while (cycle % LANES != start_phase)
      step();
    x = random_sample();
    late = random_sample();

    // send four copies and wait for the staging register's credit
    pulses = credit_cycles.size();
    first_beat = cycle;
    repeat (LANES) begin
      open_sample(x);
      send_beats(x, 0, SAMPLE_BEATS - 1);
    end
    wait_pulses(pulses + 1, first_beat + finish_limit, stage_pulse);

    // hold the fifth sample and wait for every lane's release
    open_sample(late);
    send_beats(late, 0, SAMPLE_BEATS - 2);
    foreach (lane_pulse[lane])
      wait_pulses(pulses + 2 + lane, first_beat + 2 * finish_limit, lane_pulse[lane]);

    // check the spread of the releases and the last one
    spread = lane_pulse[LANES - 1] - lane_pulse[0];
    finish = lane_pulse[LANES - 1] - first_beat;
    $display("cluster bench: share, lanes released %0d %0d %0d %0d cycles after beat 0",
             lane_pulse[0] - first_beat, lane_pulse[1] - first_beat,
             lane_pulse[2] - first_beat, lane_pulse[3] - first_beat);
    $display("cluster bench: share, spread %0d cycles (limit %0d), last lane %0d cycles (limit %0d)",
             spread, SPREAD_LIMIT, finish, finish_limit);
    if (spread > SPREAD_LIMIT)
      fail($sformatf("lanes released %0d cycles apart, limit %0d", spread, SPREAD_LIMIT));
    if (finish > finish_limit)
      fail($sformatf("last lane released after %0d cycles, limit %0d", finish, finish_limit));

    // send the held sample's last beat, and it walks alone
    last_beat = cycle;
    send_beats(late, SAMPLE_BEATS - 1, SAMPLE_BEATS - 1);
    wait_empty();
    check_alone("share, held sample alone", vector_starts[$] - last_beat, alone_limit(reads, longest));
  endtask

  // one sample alone, with every read below the root in one bank
  task automatic run_alone_round(int bank);
    sample_t x;
    int entries [$];
    int last_beat;

    repeat (ALONE_TREES)
      entries.push_back(alone_entry[bank]);
    write_roots(ALONE_TREES, entries);

    // time from the last beat to the first result beat
    x = random_sample();
    open_sample(x);
    send_beats(x, 0, SAMPLE_BEATS - 2);
    last_beat = cycle;
    send_beats(x, SAMPLE_BEATS - 1, SAMPLE_BEATS - 1);
    wait_empty();
    check_alone($sformatf("alone, bank %0d", bank), vector_starts[$] - last_beat,
                alone_limit(ALONE_TREES * (ALONE_STEPS + 1), ALONE_STEPS + 1));
  endtask

  // Walk limit image. Trees 0 to LEAF_TREES - 1 reach a leaf in two reads.
  // Each gate tree reads feature 0 at its root: a negative value leads into
  // a pair whose records point back to it, and any other value to a leaf.
  task automatic load_limit_image();
    int pair;
    $display("cluster bench: loading %0d leaf trees and %0d gate trees with loops", LEAF_TREES, GATE_TREES);
    for (int leaf_pair = 0; leaf_pair < 8; leaf_pair++)
      write_pair(LEAF_BASE + leaf_pair, {leaf((leaf_pair + 3) % CLASSES, int'(next_random() % 2000) - 1000),
                                         leaf(leaf_pair, int'(next_random() % 2000) - 1000)});
    for (int gate = 0; gate < GATE_TREES; gate++) begin
      write_pair(GATE_BASE + gate, {leaf(gate, 100 + gate), node(2, 0, 1'b0, LOOP_BASE + gate)});
      write_pair(LOOP_BASE + gate, {node(3, 0, 1'b1, LOOP_BASE + gate), node(3, 0, 1'b0, LOOP_BASE + gate)});
    end
    for (pair = 0; pair < LIMIT_TREES / 2; pair++) begin
      logic [31:0] records [2];
      for (int side = 0; side < 2; side++) begin
        int tree = 2 * pair + side;
        if (tree < LEAF_TREES)
          records[side] = node(1 + tree % 7, int'(next_random() % 256) - 128, 1'(next_random()), LEAF_BASE + tree % 8);
        else
          records[side] = node(0, 0, 1'b1, GATE_BASE + tree - LEAF_TREES);
      end
      write_pair(pair, {records[1], records[0]});
    end
    cfg_trees = TREE_BITS'(LIMIT_TREES);
    step();
  endtask

  function automatic sample_t limit_sample(bit loops);
    sample_t x;
    x = random_sample();
    x[0] = loops ? 8'(-1 - int'(next_random() % 127)) : 8'(next_random() % 128);
    return x;
  endfunction

  // The mark must come after the reads of the leaf trees and WALK_LIMIT
  // more, at most one read a cycle, and well before twice the limit.
  task automatic check_limit_timing(string name, int index, int last_beat);
    int taken;
    int earliest;
    int latest;
    taken = vector_starts[index] - last_beat;
    earliest = 2 * LEAF_TREES + WALK_LIMIT - 8;
    latest = READ_CYCLES * 2 * (LEAF_TREES + GATE_TREES) + WALK_LIMIT * 5 / 4 + 400;
    $display("cluster bench: %s, mark %0d cycles after the last beat (bounds %0d to %0d)", name, taken, earliest, latest);
    if (taken < earliest || taken > latest)
      fail($sformatf("%s: mark %0d cycles after the last beat, outside %0d to %0d", name, taken, earliest, latest));
  endtask

  // Two looping samples, one behind a normal sample and one into an empty
  // cluster, then enough normal samples to pass through every lane.
  task automatic run_limit();
    int index;
    int last_beat;
    int loop_index;
    int loop_last_beat;
    watchdog_cycles = cycle + LIMIT_WATCHDOG_CYCLES;
    load_limit_image();

    $display("cluster bench: limit, looping sample second of nine");
    for (int n = 0; n < 2 * LANES + 1; n++) begin
      send_sample(limit_sample(n == 1), index, last_beat);
      if (n == 1) begin
        loop_index = index;
        loop_last_beat = last_beat;
      end
    end
    wait_empty();
    check_limit_timing("limit, first looping sample", loop_index, loop_last_beat);

    $display("cluster bench: limit, looping sample into an empty cluster");
    for (int n = 0; n < LANES + 1; n++) begin
      send_sample(limit_sample(n == 0), index, last_beat);
      if (n == 0) begin
        loop_index = index;
        loop_last_beat = last_beat;
      end
    end
    wait_empty();
    check_limit_timing("limit, second looping sample", loop_index, loop_last_beat);

    run_loops_everywhere();

    $display("cluster bench: limit, every lane after the loops");
    for (int n = 0; n < 2 * LANES + 1; n++)
      send_sample(limit_sample(1'b0), index, last_beat);
    wait_empty();

    run_count(0);
    run_count(LANES - 1);
  endtask

  // A looping sample in every lane at once, and a normal sample waiting in
  // the staging register for the first lane to end its walks.
  task automatic run_loops_everywhere();
    int index;
    int last_beat;
    int loop_index [LANES];
    int loop_last_beat [LANES];
    watchdog_cycles = cycle + 2 * WALK_LIMIT;
    $display("cluster bench: limit, %0d looping samples back to back", LANES);
    for (int n = 0; n <= LANES; n++) begin
      send_sample(limit_sample(n < LANES), index, last_beat);
      if (n < LANES) begin
        loop_index[n] = index;
        loop_last_beat[n] = last_beat;
      end
    end
    wait_empty();
    foreach (loop_index[n])
      check_limit_timing($sformatf("limit, looping sample %0d of %0d", n + 1, LANES), loop_index[n], loop_last_beat[n]);
  endtask

  // Exact limit image. Each root reads feature 0: a negative value leads
  // into a loop and any other value to a leaf, two reads from the root.
  function automatic logic [31:0] count_root(int tree);
    return node(0, 0, 1'b1, COUNT_GATE_BASE + tree);
  endfunction

  task automatic load_count_image();
    $display("cluster bench: loading %0d gate trees for the exact limit", COUNT_TREES);
    for (int tree = 0; tree < COUNT_TREES; tree++) begin
      write_pair(COUNT_GATE_BASE + tree, {leaf(tree % CLASSES, int'(next_random() % 2000) - 1000),
                                          node(3, 0, 1'b0, COUNT_LOOP_BASE + tree)});
      write_pair(COUNT_LOOP_BASE + tree, {node(4, 0, 1'b1, COUNT_LOOP_BASE + tree),
                                          node(4, 0, 1'b0, COUNT_LOOP_BASE + tree)});
    end
    for (int pair = 0; pair < (COUNT_TREES + 1) / 2; pair++)
      write_pair(pair, {count_root(2 * pair + 1), count_root(2 * pair)});
    cfg_trees = TREE_BITS'(COUNT_TREES);
    step();
  endtask

  // Fill lanes 0 to lanes - 1 with held work. The first samples use up the
  // result credits, and then each lane takes two: one whose vector waits in
  // its holding registers and one that has finished behind it. A parked lane
  // reads nothing, so the next sample walks alone in lane `lanes`.
  task automatic park_lanes(int lanes);
    int index;
    int last_beat;
    results_held = 1'b1;
    repeat (result_credits + 2 * lanes) begin
      send_sample(limit_sample(1'b0), index, last_beat);
      repeat (PARK_CYCLES) step();
    end
  endtask

  // Time one looping sample alone in a lane, from its last beat to the lane
  // credit of its release. Three beats of a normal sample wait in the staging
  // register meanwhile, so the release always sends a pulse.
  task automatic time_loop(int lane, output int taken);
    sample_t late;
    int index;
    int last_beat;
    int pulses;
    int release_pulse;
    park_lanes(lane);
    pulses = credit_cycles.size();
    send_sample(limit_sample(1'b1), index, last_beat);
    late = limit_sample(1'b0);
    open_sample(late);
    send_beats(late, 0, SAMPLE_BEATS - 2);

    // a sample that reaches an empty cluster also returns the staging credit
    wait_pulses(pulses + 1 + int'(lane == 0), last_beat + WALK_LIMIT + TAIL_CYCLES + READ_CYCLES, release_pulse);
    taken = release_pulse - last_beat;

    // let everything go
    send_beats(late, SAMPLE_BEATS - 1, SAMPLE_BEATS - 1);
    results_held = 1'b0;
    wait_empty();
  endtask

  // The lane counts the reads granted after the cycle in which it selects a
  // leaf record (C3). With the leaf at tree 0's root, the leaf's own read and
  // the three issued behind it before its C3 go uncounted. Alone, the lane
  // issues one read a cycle, so the leaf delays the mark by exactly
  // READ_CYCLES cycles against the same sample with tree 0 looping.
  task automatic run_count(int lane);
    int loop_taken;
    int leaf_taken;
    watchdog_cycles = cycle + 3 * WALK_LIMIT;
    load_count_image();

    $display("cluster bench: limit, exact count in lane %0d, every tree looping", lane);
    time_loop(lane, loop_taken);
    $display("cluster bench: limit, lane %0d released %0d cycles after the last beat (bounds %0d to %0d)",
             lane, loop_taken, WALK_LIMIT, WALK_LIMIT + TAIL_CYCLES);
    if (loop_taken < WALK_LIMIT || loop_taken > WALK_LIMIT + TAIL_CYCLES)
      fail($sformatf("lane %0d released %0d cycles after the last beat, outside %0d to %0d",
                     lane, loop_taken, WALK_LIMIT, WALK_LIMIT + TAIL_CYCLES));

    $display("cluster bench: limit, exact count in lane %0d, leaf at tree 0's root", lane);
    write_pair(0, {count_root(1), leaf(0, 77)});
    step();
    time_loop(lane, leaf_taken);
    $display("cluster bench: limit, lane %0d released %0d cycles after the last beat, %0d after the looping root (expected %0d)",
             lane, leaf_taken, leaf_taken - loop_taken, READ_CYCLES);
    if (leaf_taken - loop_taken != READ_CYCLES)
      fail($sformatf("lane %0d: a leaf before the loop moved the mark by %0d cycles, expected %0d",
                     lane, leaf_taken - loop_taken, READ_CYCLES));
  endtask

  // Image for out-of-order finishing. Tree t reads feature t mod 4 at its
  // root: a negative value leads into a chain of ORDER_STEPS pairs and any
  // other value to a leaf.
  task automatic load_order_image();
    int entry;
    $display("cluster bench: loading %0d trees with chains of %0d pairs", ORDER_TREES, ORDER_STEPS);
    for (int tree = 0; tree < ORDER_TREES; tree++) begin
      entry = CHAIN_BASE + tree * ORDER_STEPS;
      for (int step_index = 0; step_index < ORDER_STEPS - 1; step_index++)
        write_pair(entry + step_index, {random_node(entry + step_index + 1), random_node(entry + step_index + 1)});
      write_pair(entry + ORDER_STEPS - 1, {leaf((tree + 1) % CLASSES, int'(next_random() % 2000) - 1000),
                                           leaf(tree % CLASSES, int'(next_random() % 2000) - 1000)});
      write_pair(SPLIT_BASE + tree, {leaf(tree % CLASSES, int'(next_random() % 2000) - 1000), random_node(entry)});
    end
    for (int pair = 0; pair < ORDER_TREES / 2; pair++)
      write_pair(pair, {node(1 + 2 * pair % 4, 0, 1'b1, SPLIT_BASE + 2 * pair + 1), node(2 * pair % 4, 0, 1'b1, SPLIT_BASE + 2 * pair)});
    cfg_trees = TREE_BITS'(ORDER_TREES);
    step();
  endtask

  function automatic sample_t order_sample(int long_features);
    sample_t x;
    x = random_sample();
    for (int feature = 0; feature < 4; feature++)
      x[feature] = (feature < long_features) ? 8'(-1 - int'(next_random() % 127)) : 8'(next_random() % 128);
    return x;
  endfunction

  // Long and short samples mixed, so that lanes finish out of order and
  // wait on their holding registers, first with quick result credits and
  // then with slow ones.
  task automatic run_order();
    int index;
    int last_beat;
    int pattern [ORDER_SAMPLES];
    watchdog_cycles = cycle + WATCHDOG_CYCLES;
    load_order_image();
    for (int n = 0; n < ORDER_SAMPLES; n++)
      pattern[n] = (n % LANES == 0) ? 4 : int'(next_random() % 3);
    for (int round = 0; round < 2; round++) begin
      credit_delay = round == 0 ? 2 : 40;
      $display("cluster bench: order, %0d samples, result credits after %0d cycles", ORDER_SAMPLES, credit_delay);
      for (int n = 0; n < ORDER_SAMPLES; n++)
        send_sample(order_sample(pattern[n]), index, last_beat);
      wait_empty();
    end
    credit_delay = 2;
  endtask

  string test;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "all";
    $display("cluster bench: test %s, LANES=%0d", test, LANES);

    // reset, then load every chain once
    rst = 1'b1;
    repeat (RESET_CYCLES) step();
    rst = 1'b0;
    step();
    in_reset = 1'b0;

    if (test == "share" || test == "alone" || test == "all")
      load_image();
    if (test == "share" || test == "all")
      foreach (LONG_TREES[round])
        run_share_round(LONG_TREES[round], START_PHASE[round]);
    if (test == "alone" || test == "all")
      for (int bank = 0; bank < BANKS; bank++)
        run_alone_round(bank);
    if (test == "order" || test == "all")
      run_order();
    if (test == "limit" || test == "all")
      run_limit();
    if (test != "share" && test != "alone" && test != "order" && test != "limit" && test != "all")
      fail($sformatf("unknown test %s", test));

    $display("cluster bench: %0d vectors, %0d errors, %0d cycles", vectors, errors, cycle);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "cluster bench: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
