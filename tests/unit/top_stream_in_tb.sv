// Stream parser unit test

`timescale 1ps / 1ps

module top_stream_in_tb;
  import tte_pkg::*;

  logic ck_core = 1'b0;
  logic rst = 1'b1;
  logic rst_n_sync = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic result_written = 1'b0;
  logic results_full = 1'b0;
  logic [7:0] samples_in_engine;
  logic sample_commit;
  logic [255:0] sample_data;
  logic [15:0] sample_tag;
  logic node_start;
  logic [1:0] node_cluster;
  logic [9:0] node_address;
  logic node_write;
  logic [63:0] node_data;
  logic node_open;
  logic [3:0] image_incomplete;
  logic error_marker;
  logic error_length;
  logic error_range;
  logic error_image;
  logic packet_dropped;
  logic [3:0] write_valid;
  logic [9:0] write_address;

  int commits;
  int markers;
  int lengths;
  int ranges;
  int images;
  int drops;
  int writes;
  int failures;
  logic [15:0] last_tag;
  logic [255:0] last_data;
  logic [3:0] last_target;
  logic [9:0] written_address [$];
  logic [63:0] written_data [$];
  int beats_taken;
  int seed = 1;

  always #625 ck_core = ~ck_core;

  initial begin
    #20_000_000;
    $error("top_stream_in: FAIL, watchdog at %0t ps", $time);
    $finish;
  end

  tte_stream_in u_dut (
    .ck_core(ck_core),
    .rst(rst),
    .rst_n_sync(rst_n_sync),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .result_written(result_written),
    .results_full(results_full),
    .samples_in_engine(samples_in_engine),
    .sample_commit(sample_commit),
    .sample_data(sample_data),
    .sample_tag(sample_tag),
    .node_start(node_start),
    .node_cluster(node_cluster),
    .node_address(node_address),
    .node_write(node_write),
    .node_data(node_data),
    .node_open(node_open),
    .image_incomplete(image_incomplete),
    .error_marker(error_marker),
    .error_length(error_length),
    .error_range(error_range),
    .error_image(error_image),
    .packet_dropped(packet_dropped)
  );

  tte_node_loader u_loader (
    .ck_core(ck_core),
    .node_start(node_start),
    .node_cluster(node_cluster),
    .node_address(node_address),
    .node_write(node_write),
    .write_valid(write_valid),
    .write_address(write_address)
  );

  // count the beats taken at the port
  always @(posedge ck_core)
    if (s_axis_tvalid && s_axis_tready)
      beats_taken++;

  // record what the parser gives
  always @(posedge ck_core) begin
    if (!rst) begin
      if (sample_commit) begin
        commits++;
        last_tag <= sample_tag;
        last_data <= sample_data;
      end
      if (write_valid != 4'd0) begin
        writes++;
        if ((write_valid & ~image_incomplete) != 4'd0) begin
          failures++;
          $error("node write to %b with the incomplete flags at %b", write_valid, image_incomplete);
        end
        last_target <= write_valid;
        written_address.push_back(write_address);
        written_data.push_back(node_data);
      end
      markers += int'(error_marker);
      lengths += int'(error_length);
      ranges += int'(error_range);
      images += int'(error_image);
      drops += int'(packet_dropped);
    end
  end

  function automatic logic [63:0] header(logic [15:0] marker, logic [3:0] kind, logic [11:0] length, logic [31:0] low);
    return {marker, kind, length, low};
  endfunction

  // Wait for the edge that takes the beat. Ready is sampled between edges,
  // so the result does not depend on the simulator's order within an edge.
  task automatic wait_taken();
    logic taken;
    do begin
      @(negedge ck_core);
      taken = s_axis_tready;
      @(posedge ck_core);
    end while (!taken);
  endtask

  // offer one beat, with a random gap in front of it
  task automatic beat(logic [63:0] data, logic last);
    int gap;
    gap = $urandom_range(0, 2);
    repeat (gap) @(posedge ck_core);
    s_axis_tdata <= data;
    s_axis_tlast <= last;
    s_axis_tvalid <= 1'b1;
    wait_taken();
    s_axis_tvalid <= 1'b0;
  endtask

  task automatic settle();
    repeat (12) @(posedge ck_core);
  endtask

  task automatic clear_counts();
    commits = 0;
    markers = 0;
    lengths = 0;
    ranges = 0;
    images = 0;
    drops = 0;
    writes = 0;
    written_address.delete();
    written_data.delete();
  endtask

  task automatic expect_counts(string name, int commit_count, int marker_count, int length_count, int range_count,
                               int write_count, int image_count = 0);
    settle();
    if (commits != commit_count || markers != marker_count || lengths != length_count ||
        ranges != range_count || writes != write_count || images != image_count ||
        drops != marker_count + length_count + range_count + image_count) begin
      failures++;
      $error("%s: commits %0d markers %0d lengths %0d ranges %0d images %0d writes %0d drops %0d", name,
             commits, markers, lengths, ranges, images, writes, drops);
    end else begin
      $display("top_stream_in: %s passed", name);
    end
    clear_counts();
  endtask

  task automatic expect_flags(string name, logic [3:0] flags);
    settle();
    if (image_incomplete !== flags) begin
      failures++;
      $error("%s: incomplete flags %b, expected %b", name, image_incomplete, flags);
    end
  endtask

  // send a whole sample packet in the background
  task automatic offer_sample(logic [15:0] tag);
    fork
      begin
        beat(header(MARKER, TYPE_SAMPLE, 12'd4, 32'(tag)), 1'b0);
        for (int n = 1; n <= 4; n++)
          beat(64'(n), n == 4);
      end
    join_none
  endtask

  // A waiting sample header may take at most one beat behind it into the
  // buffer, and then holds s_axis_tready at 0.
  task automatic expect_held(string name, int start);
    repeat (20) @(posedge ck_core);
    @(negedge ck_core);
    if (beats_taken - start > 2 || s_axis_tready || commits != 0) begin
      failures++;
      $error("%s: %0d beats taken, s_axis_tready %b, %0d commits", name, beats_taken - start, s_axis_tready, commits);
    end
  endtask

  task automatic pulse_reset();
    @(posedge ck_core);
    rst <= 1'b1;
    repeat (3) @(posedge ck_core);
    rst <= 1'b0;
    repeat (2) @(posedge ck_core);
  endtask

  task automatic return_result();
    result_written <= 1'b1;
    @(posedge ck_core);
    result_written <= 1'b0;
  endtask

  // send a packet up to the beat that carries tlast
  task automatic sample(logic [15:0] tag, int length, int last_at);
    beat(header(MARKER, TYPE_SAMPLE, 12'(length), {16'd0, tag}), last_at == 0);
    for (int n = 1; n <= last_at; n++)
      beat({tag, 16'(n), 32'hF00D0000 | 32'(n)}, n == last_at);
  endtask

  task automatic node(logic [1:0] cluster, logic [9:0] start, int length, int last_at);
    beat(header(MARKER, TYPE_NODE, 12'(length), {14'd0, cluster, 6'd0, start}), last_at == 0);
    for (int n = 1; n <= last_at; n++)
      beat({32'hA5A50000 | 32'(n), 22'd0, start + 10'(n - 1)}, n == last_at);
  endtask

  initial begin
    int start;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    clear_counts();
    failures = 0;

    // reset gates ready at once
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= header(MARKER, TYPE_SAMPLE, 12'd4, 32'd0);
    repeat (3) @(posedge ck_core);
    if (s_axis_tready !== 1'b0) begin
      failures++;
      $error("ready while the synchronizer output is low");
    end
    s_axis_tvalid <= 1'b0;
    rst_n_sync <= 1'b1;
    repeat (2) @(posedge ck_core);
    rst <= 1'b0;
    repeat (2) @(posedge ck_core);

    // The flags are unknown after power-up, so every cluster gets a whole
    // image first.
    for (int k = 0; k < CLUSTERS; k++)
      node(2'(k), 10'(k), 1, 1);
    expect_counts("first images", 0, 0, 0, 0, 4);
    expect_flags("first images", 4'b0000);

    // good sample
    sample(16'h1234, 4, 4);
    expect_counts("good sample", 1, 0, 0, 0, 0);
    if (last_tag !== 16'h1234 || last_data[63:0] !== {16'h1234, 16'd1, 32'hF00D0001} ||
        last_data[255:192] !== {16'h1234, 16'd4, 32'hF00D0004}) begin
      failures++;
      $error("good sample: tag %h data %h", last_tag, last_data);
    end
    result_written <= 1'b1;
    @(posedge ck_core);
    result_written <= 1'b0;

    // length errors on samples
    sample(16'h0002, 4, 2);
    expect_counts("short sample", 0, 0, 1, 0, 0);
    sample(16'h0003, 4, 6);
    expect_counts("long sample", 0, 0, 1, 0, 0);
    sample(16'h0004, 4, 0);
    expect_counts("header with tlast", 0, 0, 1, 0, 0);
    sample(16'h0005, 5, 5);
    expect_counts("sample of length 5", 0, 0, 1, 0, 0);

    // marker and type errors
    beat(header(16'h4C5B, TYPE_SAMPLE, 12'd4, 32'd0), 1'b0);
    beat(64'd1, 1'b0);
    beat(64'd2, 1'b1);
    expect_counts("bad marker", 0, 1, 0, 0, 0);
    beat(header(MARKER, 4'd3, 12'd1, 32'd0), 1'b0);
    beat(64'd1, 1'b1);
    expect_counts("bad type", 0, 1, 0, 0, 0);
    beat(header(16'h0000, 4'd0, 12'd0, 32'd0), 1'b1);
    expect_counts("one-beat bad header", 0, 1, 0, 0, 0);

    // node images
    node(2'd2, 10'd10, 3, 3);
    expect_counts("good node image", 0, 0, 0, 0, 3);
    if (last_target !== 4'b0100 || written_address.size() != 0) begin
      failures++;
      $error("good node image went to %b", last_target);
    end
    node(2'd1, 10'd100, 4, 2);
    expect_counts("short node image", 0, 0, 1, 0, 1);
    expect_flags("short node image", 4'b0010);
    node(2'd0, 10'd200, 2, 4);
    expect_counts("long node image", 0, 0, 1, 0, 2);
    expect_flags("long node image", 4'b0011);
    node(2'd3, 10'd1020, 5, 5);
    expect_counts("node image out of range", 0, 0, 0, 1, 0);
    node(2'd3, 10'd1020, 5, 3);
    expect_counts("short node image out of range", 0, 0, 0, 1, 0);
    node(2'd3, 10'd1020, 5, 6);
    expect_counts("long node image out of range", 0, 0, 0, 1, 0);
    node(2'd3, 10'd1020, 5, 0);
    expect_counts("node header out of range with tlast", 0, 0, 0, 1, 0);
    node(2'd3, 10'd0, 0, 1);
    expect_counts("node image of length 0", 0, 0, 1, 0, 0);
    node(2'd3, 10'd0, 1025, 2);
    expect_counts("node image of length 1025", 0, 0, 1, 0, 0);
    expect_flags("node headers that fail a check", 4'b0011);
    node(2'd0, 10'd1023, 1, 1);
    expect_counts("node image at the last pair", 0, 0, 0, 0, 1);
    expect_flags("whole image for cluster 0", 4'b0010);

    // check node addresses
    clear_counts();
    node(2'd1, 10'd500, 6, 6);
    settle();
    for (int n = 0; n < 6; n++) begin
      if (written_address[n] !== 10'(500 + n) || written_data[n][63:32] !== (32'hA5A50000 | 32'(n + 1))) begin
        failures++;
        $error("node beat %0d at %0d with %h", n, written_address[n], written_data[n]);
      end
    end
    expect_counts("node addresses", 0, 0, 0, 0, 6);
    expect_flags("whole image for cluster 1", 4'b0000);

    // A sample behind a short image is dropped with the IMAGE error, after
    // the marker and length checks.
    node(2'd2, 10'd40, 3, 2);
    expect_counts("short image for cluster 2", 0, 0, 1, 0, 1);
    expect_flags("short image for cluster 2", 4'b0100);
    sample(16'h0101, 4, 4);
    expect_counts("sample behind an incomplete image", 0, 0, 0, 0, 0, 1);
    beat(header(16'h4C5B, TYPE_SAMPLE, 12'd4, 32'd0), 1'b0);
    beat(64'd1, 1'b1);
    expect_counts("bad marker behind an incomplete image", 0, 1, 0, 0, 0, 0);
    sample(16'h0102, 5, 5);
    expect_counts("sample of length 5 behind an incomplete image", 0, 0, 1, 0, 0, 0);
    sample(16'h0103, 4, 0);
    expect_counts("sample header with tlast behind an incomplete image", 0, 0, 1, 0, 0, 0);
    sample(16'h0104, 4, 2);
    expect_counts("short sample behind an incomplete image", 0, 0, 0, 0, 0, 1);
    sample(16'h0105, 4, 6);
    expect_counts("long sample behind an incomplete image", 0, 0, 0, 0, 0, 1);

    // the parser's reset keeps every flag, set or clear
    pulse_reset();
    expect_flags("flags over a reset", 4'b0100);
    sample(16'h0106, 4, 4);
    expect_counts("sample after a reset", 0, 0, 0, 0, 0, 1);

    // only a whole image for the same cluster clears its flag
    node(2'd2, 10'd40, 2, 3);
    expect_counts("long image for cluster 2", 0, 0, 1, 0, 2);
    expect_flags("long image for cluster 2", 4'b0100);
    node(2'd2, 10'd1020, 5, 5);
    expect_counts("image for cluster 2 out of range", 0, 0, 0, 1, 0);
    expect_flags("image for cluster 2 out of range", 4'b0100);
    node(2'd3, 10'd40, 2, 2);
    expect_counts("whole image for cluster 3", 0, 0, 0, 0, 2);
    expect_flags("whole image for cluster 3", 4'b0100);
    node(2'd2, 10'd40, 3, 3);
    expect_counts("whole image for cluster 2", 0, 0, 0, 0, 3);
    expect_flags("whole image for cluster 2", 4'b0000);
    sample(16'h0107, 4, 4);
    expect_counts("sample after the repair", 1, 0, 0, 0, 0);
    return_result();
    $display("top_stream_in: incomplete flags passed");

    // A reset cuts a node image and leaves its flag set. The remaining beats
    // are checked as a new packet and dropped, and the sample after them is
    // dropped too until a whole image repairs the cluster.
    beat(header(MARKER, TYPE_NODE, 12'd8, {14'd0, 2'd2, 6'd0, 10'd300}), 1'b0);
    beat(64'd1, 1'b0);
    beat(64'd2, 1'b0);
    pulse_reset();
    clear_counts();
    for (int n = 3; n <= 8; n++)
      beat(64'(n), n == 8);
    sample(16'hBEE0, 4, 4);
    expect_counts("reset in a node image", 0, 1, 0, 0, 0, 1);
    expect_flags("reset in a node image", 4'b0100);
    node(2'd2, 10'd300, 8, 8);
    sample(16'hBEEF, 4, 4);
    expect_counts("repair after the cut image", 1, 0, 0, 0, 8);
    expect_flags("repair after the cut image", 4'b0000);
    return_result();
    if (last_tag !== 16'hBEEF) begin
      failures++;
      $error("sample after the cut packet has tag %h", last_tag);
    end

    // A payload beat that looks like a header is taken as one after a reset.
    beat(header(MARKER, TYPE_SAMPLE, 12'd4, 32'd7), 1'b0);
    beat(64'd1, 1'b0);
    @(posedge ck_core);
    rst <= 1'b1;
    repeat (3) @(posedge ck_core);
    rst <= 1'b0;
    repeat (2) @(posedge ck_core);
    clear_counts();
    beat(header(MARKER, TYPE_SAMPLE, 12'd4, 32'h0000CAFE), 1'b0);
    beat(64'd3, 1'b1);
    sample(16'h0777, 4, 4);
    expect_counts("header-like beat after a reset", 1, 0, 1, 0, 0);
    result_written <= 1'b1;
    @(posedge ck_core);
    result_written <= 1'b0;

    // Fill the engine. The 129th sample header waits in the buffer.
    for (int n = 0; n < SAMPLE_SLOTS; n++)
      sample(16'(n), 4, 4);
    expect_counts("128 samples", 128, 0, 0, 0, 0);
    start = beats_taken;
    offer_sample(16'd999);
    expect_held("sample header with 128 samples in the engine", start);
    result_written <= 1'b1;
    @(posedge ck_core);
    result_written <= 1'b0;
    wait fork;
    expect_counts("header held while full", 1, 0, 0, 0, 0);

    // A node header waits until the engine is empty.
    fork
      begin
        beat(header(MARKER, TYPE_NODE, 12'd1, 32'd0), 1'b0);
        beat(64'hDEAD, 1'b1);
      end
    join_none
    repeat (SAMPLE_SLOTS) begin
      repeat (3) @(posedge ck_core);
      if (node_open) begin
        failures++;
        $error("node header taken with %0d samples in the engine", samples_in_engine);
      end
      result_written <= 1'b1;
      @(posedge ck_core);
      result_written <= 1'b0;
    end
    wait fork;
    expect_counts("node header behind samples", 0, 0, 0, 0, 1);

    // A full result queue holds back a sample header alone. A node image
    // and a header with a bad marker are taken at once.
    results_full <= 1'b1;
    @(posedge ck_core);
    beat(header(MARKER, TYPE_NODE, 12'd1, 32'd0), 1'b0);
    beat(64'hBEEF, 1'b1);
    expect_counts("node image while results are full", 0, 0, 0, 0, 1);
    beat(header(16'h1234, TYPE_SAMPLE, 12'd4, 32'd0), 1'b1);
    expect_counts("bad marker while results are full", 0, 1, 0, 0, 0);
    start = beats_taken;
    offer_sample(16'd1);
    expect_held("sample header while results are full", start);
    results_full <= 1'b0;
    wait fork;
    expect_counts("header held while results are full", 1, 0, 0, 0, 0);

    if (failures == 0)
      $display("top_stream_in: PASS");
    else
      $error("top_stream_in: FAIL, %0d failures", failures);
    $finish;
  end

endmodule
