// Lazulite-TTE top-level testbench

module tte_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // packet format
  localparam logic [15:0] MARKER = 16'h4C5A;
  localparam logic [3:0] TYPE_SAMPLE = 4'd1;
  localparam logic [3:0] TYPE_NODE = 4'd2;
  localparam int MAX_NODE_BEATS = 1024;
  localparam int PAIR_WORDS = 1024;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_RESET_STATUS = 12'h004;
  localparam logic [11:0] ADDR_MODE = 12'h100;
  localparam logic [11:0] ADDR_CLASSES = 12'h104;
  localparam logic [11:0] ADDR_TREES0 = 12'h110;
  localparam logic [11:0] ADDR_STATUS = 12'h120;
  localparam logic [11:0] ADDR_ERRORS = 12'h124;
  localparam logic [11:0] ADDR_SAMPLES = 12'h130;
  localparam logic [11:0] ADDR_RESULTS = 12'h134;
  localparam logic [11:0] ADDR_DROPPED = 12'h138;
  localparam logic [23:0] ID_PREFIX = 24'h4C5A01;
  localparam int EXPECTED_LANES = 4;

  // ERRORS bits
  localparam logic [31:0] ERR_MARKER = 32'h1;
  localparam logic [31:0] ERR_LENGTH = 32'h2;
  localparam logic [31:0] ERR_RANGE = 32'h4;
  localparam logic [31:0] ERR_IMAGE = 32'h8;
  localparam logic [31:0] ERR_WALK = 32'h10;

  // engine limits
  localparam int ACK_CYCLES = 16;
  localparam int READY_HOLDOFF = 16;
  localparam int ENGINE_SLOTS = 128;
  localparam int QUEUE_SLOTS = 128;
  localparam int MAX_SAMPLES = 4096;
  localparam int MAX_ERRORS = 20;
  localparam int WALK_LIMIT = 16384;
  localparam int NODE_LOOP_CYCLES = 4;
  localparam int LATE_IMAGE_EDGES = 8;

  // arbitration bounds and the top's result path
  localparam int SAMPLE_BEATS = 4;
  localparam int SUM_FIFO_VECTORS = 2;
  localparam int TAIL_CYCLES = 20;
  localparam int GRANT_PERCENT = 90;
  localparam int PARK_CYCLES = 64;

  // reset timing, in edges of the domain's clock after the pin moves
  localparam int CORE_GATE_EDGES = 2;
  localparam int REG_ACT_EDGES = 3;
  localparam int RELEASE_EDGES = 4;
  localparam int ANSWER_WATCH_EDGES = 40;

  // waits at a full result queue, in ck_core cycles
  localparam int IMAGE_WAIT_CYCLES = 5000;
  localparam int HEADER_HOLD_CYCLES = 2000;
  localparam int FULL_QUEUE_IMAGE_BEATS = 100;

  // m_axis_tready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;
  localparam int READY_BURSTS = 3;

  // design ports
  logic ck_core;
  logic ck_reg;
  logic rst_core_n;
  logic rst_reg_n;
  logic [63:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready;
  logic reg_req;
  logic reg_we;
  logic [9:0] reg_addr;
  logic [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire reg_ack;
  wire reg_err;
  logic scan_en;
  logic scan_mode;
  logic [2:0] scan_in;
  wire [2:0] scan_out;

  lazulite_tte dut (
    .ck_core(ck_core),
    .ck_reg(ck_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  string case_dir = "tests/cases";
  string case_name = "";
  real core_period = 1.25;
  real reg_period = 10.0;
  real reg_phase = 3.37;
  real core_drive = 0.3;
  real reg_drive = 2.0;
  int watchdog_us = 100;
  int chunk_beats = MAX_NODE_BEATS;
  int gap_percent = 0;
  bit random_reserved = 1'b1;
  int seed = 1;

  // case data
  logic [31:0] config_a [0:5];
  logic [31:0] config_b [0:5];
  logic [63:0] image_a [0:4095];
  logic [63:0] image_b [0:4095];
  logic [11:0] used_a [0:3];
  logic [11:0] used_b [0:3];
  logic [63:0] sample_words [0:5*MAX_SAMPLES-1];
  logic [63:0] expect_a [0:MAX_SAMPLES-1];
  logic [63:0] expect_b [0:MAX_SAMPLES-1];
  logic [31:0] count_word [0:0];
  int sample_count = 0;
  string loaded_case = "";

  // bench state
  int errors = 0;
  longint core_cycle = 0;
  int core_resets = 0;
  int core_releases = 0;
  int reg_releases = 0;
  bit core_checks = 1'b0;
  bit reg_checks = 1'b0;
  bit in_reset_checks = 1'b0;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 50;
  logic [63:0] expected [$];
  int expected_sample [$];
  logic [64:0] packet [$];
  int packet_epoch = 0;
  int beats_taken = 0;
  int samples_sent = 0;
  int results_seen = 0;
  int dropped_sent = 0;
  int results_total = 0;
  longint last_accept_cycle = 0;
  longint result_cycle [0:MAX_SAMPLES];
  bit latency_on = 1'b0;
  int accept_edge [logic [15:0]][$];
  int latencies [$];
  int next_sample = 0;
  bit timing_on = 1'b0;
  int taken_edges [$];
  int result_edges [$];
  bit reg_active = 1'b0;
  bit bench_ready = 1'b0;
  logic [31:0] config_now [0:5];
  realtime watchdog_at = 0.0;

  // Follow the incomplete flag of each cluster. The flags have no reset, so
  // they are unknown until a whole image is sent.
  bit [3:0] image_flags = 4'h0;
  bit [3:0] image_flags_known = 4'h0;
  int image_end_edge [0:3] = '{-1000, -1000, -1000, -1000};
  int last_taken_edge = 0;

  // clock edges, counted before each rising edge is driven
  int core_edges = 0;
  int reg_edges = 0;
  realtime core_rise_time = -1.0;
  realtime reg_rise_time = -1.0;
  int core_fall_edge = 0;
  int core_rise_edge = 0;
  int reg_fall_edge = 0;
  int reg_rise_edge = 0;
  int reg_falls = 0;
  bit edge_checks = 1'b0;

  // report and stop
  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    #(core_period * 4);
    if (errors == 0) begin
      $display("run %s done at %0.1f ns", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  endtask

  // generate the clocks
  task automatic run_core_clock();
    ck_core = 1'b0;
    #(core_period * 0.5);
    forever begin
      core_edges++;
      core_rise_time = $realtime;
      ck_core = 1'b1;
      #(core_period * 0.5);
      ck_core = 1'b0;
      #(core_period * 0.5);
    end
  endtask

  task automatic run_reg_clock();
    ck_reg = 1'b0;
    #(reg_phase);
    forever begin
      reg_edges++;
      reg_rise_time = $realtime;
      ck_reg = 1'b1;
      #(reg_period * 0.5);
      ck_reg = 1'b0;
      #(reg_period * 0.5);
    end
  endtask

  realtime last_core_edge = 0.0;

  always @(posedge ck_core) begin
    core_cycle++;
    last_core_edge = $realtime;
  end

  // note where each reset pin moves
  always @(negedge rst_core_n) begin
    core_resets++;
    core_fall_edge = core_edges;
  end

  always @(posedge rst_core_n) begin
    core_releases++;
    core_rise_edge = core_edges;
  end

  always @(negedge rst_reg_n) begin
    reg_falls++;
    reg_fall_edge = reg_edges;
  end

  always @(posedge rst_reg_n) begin
    reg_releases++;
    reg_rise_edge = reg_edges;
  end

  // The ck_core reset gates s_axis_tready and m_axis_tvalid after the second
  // edge that follows the fall of the pin, and the top is released at the
  // fourth edge after the rise, with s_axis_tready low for 16 more cycles.
  function automatic bit core_outputs_gated();
    if (core_edges - core_fall_edge <= CORE_GATE_EDGES)
      return 1'b0;
    return rst_core_n !== 1'b1 || core_rise_edge < core_fall_edge ||
           core_edges - core_rise_edge <= RELEASE_EDGES + READY_HOLDOFF;
  endfunction

  // The ck_reg reset clears reg_ack at the third edge after the fall.
  function automatic bit reg_ack_cleared();
    if (reg_edges - reg_fall_edge <= REG_ACT_EDGES)
      return 1'b0;
    return rst_reg_n !== 1'b1 || reg_rise_edge < reg_fall_edge || reg_edges - reg_rise_edge <= RELEASE_EDGES;
  endfunction

  // Outputs may move only in the time step of a rising edge of their clock.
  always @(s_axis_tready or m_axis_tvalid or m_axis_tdata or m_axis_tlast)
    if (edge_checks && $realtime - core_rise_time > 0.0005)
      fail($sformatf("a ck_core output moved %0.3f ns after a rising edge of ck_core (tready %b, tvalid %b, tlast %b)",
                     $realtime - core_rise_time, s_axis_tready, m_axis_tvalid, m_axis_tlast));

  always @(reg_ack or reg_err or reg_rdata)
    if (edge_checks && $realtime - reg_rise_time > 0.0005)
      fail($sformatf("a ck_reg output moved %0.3f ns after a rising edge of ck_reg (reg_ack %b, reg_err %b)",
                     $realtime - reg_rise_time, reg_ack, reg_err));

  // step to the next drive point
  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge ck_core);
    #(core_drive);
  endtask

  task automatic reg_wait(int cycles);
    repeat (cycles) @(posedge ck_reg);
    #(reg_drive);
  endtask

  // compare each result with the next one expected
  function automatic logic [63:0] expected_beat(int entry);
    int index = entry >> 1;
    return entry[0] ? expect_b[index] : expect_a[index];
  endfunction

  function automatic void expect_result(logic [63:0] beat, int entry);
    expected.push_back(beat);
    expected_sample.push_back(entry);
  endfunction

  function automatic void forget_results();
    expected.delete();
    expected_sample.delete();
  endfunction

  function automatic void take_result(logic [63:0] data);
    int entry;
    logic [63:0] want;
    if (expected.size() == 0) begin
      fail($sformatf("result %016h with no sample outstanding", data));
      return;
    end
    entry = expected_sample.pop_front();
    want = expected.pop_front();
    if (data !== want && entry < 0)
      fail($sformatf("sample with tag %04h: result %016h, expected %016h", want[63:48], data, want));
    else if (data !== want)
      fail($sformatf("sample %0d (image %s): result %016h, expected %016h", entry >> 1, entry[0] ? "b" : "a", data, want));
    results_seen++;
    if (timing_on)
      result_edges.push_back(core_edges);
    results_total++;
    if (results_total <= MAX_SAMPLES)
      result_cycle[results_total] = core_cycle;
    if (latency_on)
      note_latency(data[63:48]);
  endfunction

  // time each sample by its tag
  function automatic void note_accept(logic [15:0] tag);
    accept_edge[tag].push_back(last_taken_edge);
  endfunction

  function automatic void note_latency(logic [15:0] tag);
    if (accept_edge.exists(tag) && accept_edge[tag].size() > 0)
      latencies.push_back(core_edges - accept_edge[tag].pop_front());
  endfunction

  // check the stream ports at every ck_core edge
  bit out_held = 1'b0;
  logic [63:0] out_data = '0;

  always @(posedge ck_core) begin
    // Forget lost samples at the edge where the reset acts. Results can
    // still leave at the edges ahead of it.
    if (core_edges - core_fall_edge == CORE_GATE_EDGES + 1) begin
      forget_results();
      samples_sent = 0;
      results_seen = 0;
      dropped_sent = 0;
      forget_late_images();
    end
    if (core_checks) begin
      if (core_outputs_gated()) begin
        if (in_reset_checks && s_axis_tready !== 1'b0)
          fail($sformatf("s_axis_tready is %b %0d ck_core edges after rst_core_n fell, %0d after it rose", s_axis_tready,
                         core_edges - core_fall_edge, rst_core_n === 1'b1 ? core_edges - core_rise_edge : 0));
        if (in_reset_checks && m_axis_tvalid !== 1'b0)
          fail($sformatf("m_axis_tvalid is %b %0d ck_core edges after rst_core_n fell, %0d after it rose", m_axis_tvalid,
                         core_edges - core_fall_edge, rst_core_n === 1'b1 ? core_edges - core_rise_edge : 0));
        out_held = 1'b0;
      end else begin
        if ($isunknown(s_axis_tready))
          fail("s_axis_tready is unknown");
        if ($isunknown(m_axis_tvalid))
          fail("m_axis_tvalid is unknown");
        if (out_held && m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid fell before its beat was taken");
        if (out_held && m_axis_tvalid === 1'b1 && m_axis_tdata !== out_data)
          fail($sformatf("m_axis_tdata changed from %016h to %016h while waiting", out_data, m_axis_tdata));
        out_held = 1'b0;
        if (m_axis_tvalid === 1'b1) begin
          if (m_axis_tlast !== 1'b1)
            fail($sformatf("m_axis_tlast is %b with m_axis_tvalid", m_axis_tlast));
          if (m_axis_tready === 1'b1) begin
            take_result(m_axis_tdata);
          end else begin
            out_held = 1'b1;
            out_data = m_axis_tdata;
          end
        end
      end
    end
  end

  // check the register port at every ck_reg edge
  always @(posedge ck_reg) begin
    if (reg_checks) begin
      if (reg_ack_cleared()) begin
        if (in_reset_checks && reg_ack !== 1'b0)
          fail($sformatf("reg_ack is %b %0d ck_reg edges after rst_reg_n fell", reg_ack, reg_edges - reg_fall_edge));
      end else begin
        if ($isunknown(reg_ack))
          fail("reg_ack is unknown");
        if (!reg_active && reg_ack === 1'b1)
          fail("reg_ack is 1 with no request");
      end
    end
  end

  // drive m_axis_tready
  task automatic drive_ready();
    int stretch = 0;
    bit level = 1'b1;
    forever begin
      @(posedge ck_core);
      #(core_drive);
      case (ready_mode)
        READY_ALWAYS: m_axis_tready = 1'b1;
        READY_STALL: m_axis_tready = 1'b0;
        READY_RANDOM: m_axis_tready = $urandom_range(99) < ready_percent;
        default: begin
          if (stretch == 0) begin
            level = !level;
            stretch = level ? $urandom_range(40, 300) : $urandom_range(100, 700);
          end
          stretch--;
          m_axis_tready = level ? ($urandom_range(99) < ready_percent) : 1'b0;
        end
      endcase
    end
  endtask

  // drive s_axis
  task automatic s_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = {$urandom, $urandom};
    s_axis_tlast = $urandom_range(1);
  endtask

  // Offer one beat until it is taken, from a drive point to the next one. A
  // ck_core reset ends the wait, and the packet is then lost.
  task automatic send_beat(logic [63:0] data, bit last, output bit taken);
    int epoch = core_resets;
    if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      s_idle();
      core_wait($urandom_range(1, 4));
    end
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    taken = 1'b0;
    forever begin
      @(posedge ck_core);
      if (core_resets != epoch)
        break;
      if (s_axis_tready === 1'b1 && rst_core_n === 1'b1) begin
        taken = 1'b1;
        packet_epoch = epoch;
        last_accept_cycle = core_cycle;
        last_taken_edge = core_edges;
        break;
      end
    end

    // keep a cut-off beat offered over two more edges of the reset
    if (!taken)
      repeat (2) @(posedge ck_core);
    #(core_drive);
    s_idle();
  endtask

  // Packets are sent by one process, for the same reason as register
  // accesses.
  int packet_requests = 0;
  int packet_replies = 0;
  int request_samples = 0;
  bit request_use_b = 1'b0;
  bit packet_complete = 1'b0;

  task automatic stream_packet();
    bit taken = 1'b0;
    packet_complete = 1'b0;
    beats_taken = 0;
    foreach (packet[n]) begin
      send_beat(packet[n][63:0], packet[n][64], taken);
      if (!taken)
        break;
      beats_taken++;
    end
    packet_complete = taken && packet_epoch == core_resets;
    follow_image_flags();
  endtask

  // Apply the flag rules to a node image that passes the header checks. A
  // cut-off image whose header or end may have moved at the two edges ahead
  // of the reset leaves its flag unknown unless it was set.
  function automatic void follow_image_flags();
    logic [63:0] head = packet[0][63:0];
    int length = head[43:32];
    int start = head[9:0];
    int cluster = head[17:16];
    int ends_at = -1;
    if (head[63:48] != MARKER || head[47:44] != TYPE_NODE || length < 1 || length > MAX_NODE_BEATS ||
        start + length > PAIR_WORDS || packet[0][64])
      return;
    foreach (packet[index])
      if (ends_at < 0 && packet[index][64])
        ends_at = index;
    if (packet_complete) begin
      image_flags[cluster] = ends_at != length;
      image_flags_known[cluster] = 1'b1;
      if (ends_at == length)
        image_end_edge[cluster] = last_taken_edge;
    end else if (beats_taken > 0 && packet.size() - beats_taken > 2) begin
      image_flags[cluster] = 1'b1;
      image_flags_known[cluster] = 1'b1;
    end else if (!(image_flags_known[cluster] && image_flags[cluster])) begin
      image_flags_known[cluster] = 1'b0;
    end
  endfunction

  // A whole image whose last beat was taken in the eight cycles before the
  // reset takes effect may keep its flag set. One more edge is allowed for
  // the beat itself.
  function automatic void forget_late_images();
    for (int cluster = 0; cluster < 4; cluster++)
      if (core_edges - image_end_edge[cluster] <= LATE_IMAGE_EDGES + 1 && !image_flags[cluster])
        image_flags_known[cluster] = 1'b0;
  endfunction

  // Samples are numbered through the case and wrap around it. A ck_core
  // reset stops the run.
  task automatic stream_samples();
    int entry;
    repeat (request_samples) begin
      build_sample(next_sample);
      stream_packet();
      if (!packet_complete)
        break;

      // count a sample on an incomplete image as dropped
      entry = (next_sample % sample_count) * 2 + request_use_b;
      if (image_flags_known != 4'hF)
        fail($sformatf("sample %0d sent while the image state is unknown (%b known)", entry >> 1, image_flags_known));
      if (image_flags != 4'h0) begin
        dropped_sent++;
      end else begin
        expect_result(expected_beat(entry), entry);
        samples_sent++;
        if (latency_on)
          note_accept(packet[0][15:0]);
        if (timing_on)
          taken_edges.push_back(last_taken_edge);
      end
      next_sample++;
    end
  endtask

  task automatic serve_stream();
    forever begin
      wait (packet_requests != packet_replies);

      // start on a drive point
      if ($realtime - last_core_edge > core_drive + 0.001 || $realtime - last_core_edge < core_drive - 0.001)
        core_wait(1);

      if (request_samples > 0)
        stream_samples();
      else
        stream_packet();
      request_samples = 0;
      packet_replies++;
    end
  endtask

  task automatic send_packet(output bit complete);
    packet_requests++;
    wait (packet_replies == packet_requests);
    complete = packet_complete;
  endtask

  task automatic send_samples(int count, bit use_b, output bit complete);
    request_samples = count;
    request_use_b = use_b;
    packet_requests++;
    wait (packet_replies == packet_requests);
    complete = packet_complete;
  endtask

  function automatic logic [31:0] reserved_bits(logic [31:0] mask);
    return random_reserved ? ($urandom & mask) : 32'h0;
  endfunction

  function automatic logic [63:0] sample_header(logic [15:0] tag);
    return {MARKER, TYPE_SAMPLE, 12'd4, reserved_bits(32'hFFFF_0000) | {16'h0, tag}};
  endfunction

  function automatic logic [63:0] node_header(int cluster, int start, int length);
    logic [31:0] low = reserved_bits(32'hFFFC_FC00);
    low[17:16] = cluster[1:0];
    low[9:0] = start[9:0];
    return {MARKER, TYPE_NODE, length[11:0], low};
  endfunction

  task automatic build_sample(int index);
    int base = (index % sample_count) * 5;
    packet.delete();
    packet.push_back({1'b0, sample_header(sample_words[base][15:0])});
    for (int beat = 1; beat <= 4; beat++)
      packet.push_back({beat == 4, sample_words[base + beat]});
  endtask

  task automatic send_image(bit use_b, int chunk, output bit complete);
    int used;
    int length;
    complete = 1'b1;
    for (int cluster = 0; cluster < 4; cluster++) begin
      used = use_b ? used_b[cluster] : used_a[cluster];
      for (int start = 0; start < used; start += chunk) begin
        length = (used - start < chunk) ? used - start : chunk;
        packet.delete();
        packet.push_back({1'b0, node_header(cluster, start, length)});
        for (int beat = 0; beat < length; beat++)
          packet.push_back({beat == length - 1, use_b ? image_b[cluster * PAIR_WORDS + start + beat]
                                                        : image_a[cluster * PAIR_WORDS + start + beat]});
        send_packet(complete);
        if (!complete)
          return;
      end
    end
  endtask

  task automatic wait_core_release();
    while (rst_core_n !== 1'b1)
      core_wait(1);
    core_wait(1);
  endtask

  function automatic void extend_watchdog(int cycles);
    realtime deadline = $realtime + cycles * core_period + 10000.0;
    if (deadline > watchdog_at)
      watchdog_at = deadline;
  endfunction

  task automatic wait_results(int limit_cycles);
    longint start = core_cycle;
    while (expected.size() != 0) begin
      core_wait(1);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("%0d results missing after %0d cycles", expected.size(), limit_cycles));
        expected.delete();
        return;
      end
    end
    core_wait(8);
  endtask

  // list the reserved bits of each register
  function automatic logic [31:0] reserved_read_mask(logic [11:0] address);
    case (address)
      ADDR_ID: return 32'h0;
      ADDR_RESET_STATUS: return 32'hFFFF_FFFE;
      ADDR_MODE: return 32'hFFFF_FFFE;
      ADDR_CLASSES: return 32'hFFFF_FFF0;
      ADDR_STATUS: return 32'hFFF0_00FC;
      ADDR_ERRORS: return 32'hFFFF_FFE0;
      ADDR_SAMPLES, ADDR_RESULTS, ADDR_DROPPED: return 32'h0;
      default: return (address >= ADDR_TREES0 && address <= ADDR_TREES0 + 12'hC) ? 32'hFFFF_F000 : 32'h0;
    endcase
  endfunction

  // Register accesses are served by one process, so that the many calls
  // below stay small when the simulator inlines them.
  localparam int CHECK_NONE = 0;
  localparam int CHECK_DONE = 1;
  localparam int CHECK_REFUSED = 2;
  localparam int CHECK_VALUE = 3;

  bit request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  int request_check = CHECK_NONE;
  string request_what = "";
  logic [31:0] reply_data = '0;
  bit reply_error = 1'b0;
  int reg_requests = 0;
  int reg_replies = 0;

  task automatic serve_registers();
    forever begin
      wait (reg_requests != reg_replies);
      serve_register_access();
      reg_replies++;
    end
  endtask

  task automatic serve_register_access();
    int waited = 0;
    int falls;
    string kind = request_write ? "write" : "read";
    logic [11:0] address = request_address;
    logic [31:0] unknown_flags = (address == ADDR_STATUS) ? {12'h0, ~image_flags_known, 16'h0} : 32'h0;
    reply_data = '0;
    reply_error = 1'b1;
    @(posedge ck_reg);
    #(reg_drive);
    falls = reg_falls;
    reg_active = 1'b1;
    reg_we = request_write;
    reg_addr = address[11:2];
    reg_wdata = request_write ? request_data : $urandom;
    reg_req = 1'b1;

    // Wait for the acknowledge, which a register reset holds off. An
    // acknowledge in the edges between the fall of rst_reg_n and the reset
    // taking effect answers the request, which is not served again.
    forever begin
      @(posedge ck_reg);
      if (reg_ack_cleared()) begin
        waited = 0;
        continue;
      end
      if (reg_ack === 1'b1)
        break;
      waited++;
      if (waited > ACK_CYCLES) begin
        fail($sformatf("%s: no reg_ack %0d cycles after a %s of 0x%03h", request_what, waited, kind, address));
        reg_req = 1'b0;
        reg_active = 1'b0;
        return;
      end
    end
    reply_data = reg_rdata;
    reply_error = reg_err;

    // check the answer
    if ($isunknown(reg_err) || $isunknown(reg_rdata & ~unknown_flags))
      fail($sformatf("%s: reg_err %b, reg_rdata %h for 0x%03h", request_what, reg_err, reg_rdata, address));
    if ((request_write || reg_err === 1'b1) && reg_rdata !== 32'h0)
      fail($sformatf("%s: reg_rdata is %08h on a %s of 0x%03h with reg_err %b", request_what, reg_rdata, kind, address,
                     reg_err));
    if (!request_write && reg_err === 1'b0 && (reg_rdata & reserved_read_mask(address)) !== 32'h0)
      fail($sformatf("%s: reserved bits set in 0x%03h: %08h", request_what, address, reg_rdata));
    if (request_check != CHECK_NONE && request_check != CHECK_REFUSED && reg_err !== 1'b0)
      fail($sformatf("%s: %s of 0x%03h gave reg_err", request_what, kind, address));
    if (request_check == CHECK_REFUSED && reg_err !== 1'b1)
      fail($sformatf("%s: %s of 0x%03h gave no reg_err", request_what, kind, address));
    if (request_check == CHECK_VALUE && reg_err === 1'b0 && reg_rdata !== request_data)
      fail($sformatf("%s: 0x%03h reads %08h, expected %08h", request_what, address, reg_rdata, request_data));

    // Hold the request a little while the acknowledge stays up, which it
    // must also do until a register reset takes effect.
    #(reg_drive);
    repeat ($urandom_range(2)) begin
      @(posedge ck_reg);
      if ((falls == reg_falls || !reg_ack_cleared()) &&
          (reg_ack !== 1'b1 || reg_rdata !== reply_data || reg_err !== reply_error))
        fail($sformatf("%s: the acknowledge of 0x%03h changed before the request fell", request_what, address));
      #(reg_drive);
    end
    reg_req = 1'b0;
    reg_we = $urandom_range(1);
    reg_addr = $urandom;
    reg_wdata = $urandom;

    // wait for the acknowledge to drop
    waited = 0;
    forever begin
      @(posedge ck_reg);
      if (reg_ack !== 1'b1)
        break;
      waited++;
      if (waited > ACK_CYCLES) begin
        fail($sformatf("%s: reg_ack still 1 %0d cycles after the request of 0x%03h fell", request_what, waited,
                       address));
        break;
      end
    end
    reg_active = 1'b0;
  endtask

  task automatic reg_request(bit write, logic [11:0] address, logic [31:0] data, int check, string what);
    request_write = write;
    request_address = address;
    request_data = data;
    request_check = check;
    request_what = what;
    reg_requests++;
    wait (reg_replies == reg_requests);
  endtask

  task automatic reg_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] rdata,
                            output bit error);
    reg_request(write, address, data, CHECK_NONE, "access");
    rdata = reply_data;
    error = reply_error;
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    reg_request(1'b0, address, 32'h0, CHECK_DONE, "read");
    data = reply_data;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    reg_request(1'b1, address, data, CHECK_DONE, "write");
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] want, string what);
    reg_request(1'b0, address, want, CHECK_VALUE, what);
  endtask

  task automatic reg_write_refused(logic [11:0] address, logic [31:0] data, string what);
    reg_request(1'b1, address, data, CHECK_REFUSED, what);
  endtask

  task automatic reg_read_refused(logic [11:0] address, string what);
    reg_request(1'b0, address, 32'h0, CHECK_REFUSED, what);
  endtask

  function automatic logic [11:0] config_address(int index);
    return (index < 2) ? ADDR_MODE + 12'(4 * index) : ADDR_TREES0 + 12'(4 * (index - 2));
  endfunction

  task automatic write_config(bit use_b);
    for (int index = 0; index < 6; index++) begin
      config_now[index] = use_b ? config_b[index] : config_a[index];
      reg_write(config_address(index), config_now[index]);
    end
    for (int index = 0; index < 6; index++)
      reg_expect(config_address(index), config_now[index], "configuration read-back");
  endtask

  task automatic check_config(string what);
    for (int index = 0; index < 6; index++)
      reg_expect(config_address(index), config_now[index], what);
  endtask

  task automatic check_reset_config(string what);
    reg_expect(ADDR_MODE, 32'h0, what);
    reg_expect(ADDR_CLASSES, 32'h8, what);
    for (int cluster = 0; cluster < 4; cluster++)
      reg_expect(ADDR_TREES0 + 12'(4 * cluster), 32'h1, what);
  endtask

  task automatic check_counters(string what);
    reg_expect(ADDR_SAMPLES, samples_sent, {what, ", SAMPLES"});
    reg_expect(ADDR_RESULTS, results_seen, {what, ", RESULTS"});
    reg_expect(ADDR_DROPPED, dropped_sent, {what, ", DROPPED"});
  endtask

  // Compare STATUS with the flags as far as they are known.
  task automatic expect_status(logic [15:0] low, string what);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    if (data[15:0] !== low || ((data[19:16] ^ image_flags) & image_flags_known) !== 4'h0)
      fail($sformatf("%s: STATUS reads %08h, expected %05h with incomplete bits %b of %b known", what, data,
                     {image_flags & image_flags_known, low}, image_flags, image_flags_known));
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    int polls = 0;
    do begin
      reg_read(ADDR_RESET_STATUS, data);
      polls++;
      if (polls > 50) begin
        fail("RESET_STATUS.core_in_reset stays 1");
        return;
      end
    end while (data[0] !== 1'b0);
  endtask

  task automatic wait_idle(string what);
    logic [31:0] data;
    int polls = 0;
    do begin
      reg_read(ADDR_STATUS, data);
      polls++;
      if (polls > 400) begin
        fail($sformatf("%s: STATUS.busy stays 1 (%08h)", what, data));
        return;
      end
    end while (data[0] !== 1'b0);
  endtask

  task automatic check_id();
    logic [31:0] data;
    reg_read(ADDR_ID, data);
    if (data[31:8] !== ID_PREFIX)
      fail($sformatf("ID reads %08h", data));
    if (data[7:0] !== 8'(EXPECTED_LANES))
      fail($sformatf("ID gives %0d lanes, expected %0d", data[7:0], EXPECTED_LANES));
    $display("FIGURE lanes %0d", data[7:0]);
  endtask

  // read a case
  task automatic load_case(string name);
    string folder = {case_dir, "/", name};
    $display("loading case %s", folder);
    count_word[0] = 32'h0;
    for (int index = 0; index < 4; index++) begin
      used_a[index] = 12'hFFF;
      used_b[index] = 12'hFFF;
    end
    for (int index = 0; index < 6; index++) begin
      config_a[index] = 32'h0;
      config_b[index] = 32'h0;
    end

    // Mark the first word of each file with a value that no case holds, so
    // that a missing file is seen.
    image_a[0] = '1;
    sample_words[0] = '1;
    expect_a[0] = '1;

    $readmemh({folder, "/count.hex"}, count_word);
    $readmemh({folder, "/config.hex"}, config_a);
    $readmemh({folder, "/image.hex"}, image_a);
    $readmemh({folder, "/used.hex"}, used_a);
    $readmemh({folder, "/samples.hex"}, sample_words);
    $readmemh({folder, "/expect.hex"}, expect_a);
    sample_count = count_word[0];
    if (sample_count < 1 || sample_count > MAX_SAMPLES) begin
      fail($sformatf("case %s has %0d samples", name, sample_count));
      finish_run();
      return;
    end
    loaded_case = name;
    if (image_a[0] === '1 || sample_words[0][63:16] !== '0 || expect_a[0][47:36] !== '0)
      fail($sformatf("case %s: image.hex, samples.hex or expect.hex is missing or wrong", name));
    for (int index = 0; index < 4; index++)
      if (used_a[index] > PAIR_WORDS)
        fail($sformatf("case %s: used.hex is missing or wrong", name));
    if (config_a[1] < 1 || config_a[1] > 8)
      fail($sformatf("case %s: config.hex is missing or wrong", name));
    $display("case %s: %0d samples, used %0d %0d %0d %0d", name, sample_count, used_a[0], used_a[1], used_a[2],
             used_a[3]);
  endtask

  task automatic load_second_image(string name);
    string folder = {case_dir, "/", name};
    image_b[0] = '1;
    expect_b[0] = '1;
    $readmemh({folder, "/config_b.hex"}, config_b);
    $readmemh({folder, "/image_b.hex"}, image_b);
    $readmemh({folder, "/used_b.hex"}, used_b);
    $readmemh({folder, "/expect_b.hex"}, expect_b);
    if (image_b[0] === '1 || expect_b[0][47:36] !== '0)
      fail($sformatf("case %s: image_b.hex or expect_b.hex is missing or wrong", name));
    for (int index = 0; index < 4; index++)
      if (used_b[index] > PAIR_WORDS)
        fail($sformatf("case %s: used_b.hex is missing or wrong", name));
    if (config_b[1] < 1 || config_b[1] > 8)
      fail($sformatf("case %s: config_b.hex is missing or wrong", name));
  endtask

  // bring the design up
  task automatic power_on();
    core_checks = 1'b1;
    reg_checks = 1'b1;
    while (rst_core_n !== 1'b1 || rst_reg_n !== 1'b1)
      core_wait(1);
    in_reset_checks = 1'b1;
    edge_checks = 1'b1;
    wait_core_ready();
    check_id();
  endtask

  task automatic load_image(bit use_b, int chunk);
    bit complete;
    $display("sending node image %s of case %s in packets of up to %0d beats", use_b ? "b" : "a", loaded_case, chunk);
    send_image(use_b, chunk, complete);
    if (!complete)
      fail("node image cut off");
  endtask

  task automatic start_case(string name, bit use_b);
    if (name != loaded_case)
      load_case(name);
    if (use_b)
      load_second_image(name);
    wait_idle("before configuration");
    write_config(use_b);
    load_image(use_b, chunk_beats);
    next_sample = 0;
  endtask

  task automatic run_samples(int count, bit use_b, string what);
    bit complete;
    $display("%s: sending %0d samples", what, count);
    send_samples(count, use_b, complete);
    if (!complete)
      fail($sformatf("%s: samples cut off", what));
    wait_results(20000 + 600 * count);
    $display("%s: %0d results checked", what, results_seen);
  endtask

  // Move the reset pins at times that line up with neither clock.
  task automatic assert_core_reset();
    @(posedge ck_core);
    #(core_period * 0.41 + 0.013);
    $display("rst_core_n falls at %0.3f ns", $realtime);
    rst_core_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge ck_core);
    #(core_period * 0.67 + 0.007);
    $display("rst_core_n rises at %0.3f ns", $realtime);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_core_reset(real low_ns);
    assert_core_reset();
    #(low_ns);
    $display("rst_core_n rises at %0.3f ns", $realtime);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(real low_ns);
    @(posedge ck_reg);
    #(reg_period * 0.23 + 0.017);
    $display("rst_reg_n low for %0.3f ns at %0.3f ns", low_ns, $realtime);
    rst_reg_n = 1'b0;
    #(low_ns);
    rst_reg_n = 1'b1;
  endtask

  // Write the configuration again after a ck_core reset, which clears it.
  task automatic recover_core(string what);
    wait_core_release();
    wait_core_ready();
    check_reset_config({what, ", configuration after reset"});
    reg_expect(ADDR_ERRORS, 32'h0, {what, ", ERRORS after reset"});
    check_counters({what, ", counters after reset"});
    expect_status(16'h0, {what, ", STATUS after reset"});
    write_config(1'b0);
  endtask

  // run the workload and measure the rate
  task automatic test_workload();
    longint first;
    longint last;
    int from;
    int to;
    real rate;
    start_case(case_name == "" ? "workload" : case_name, 1'b0);
    results_total = 0;
    ready_mode = READY_ALWAYS;
    gap_percent = 0;
    latency_on = 1'b1;
    run_samples(sample_count, 1'b0, "workload");
    to = (sample_count < 160) ? sample_count : 160;
    from = (to > 64) ? 32 : 1;
    if (results_total < to) begin
      fail("too few results for the rate");
    end else begin
      first = result_cycle[from];
      last = result_cycle[to];
      rate = real'(last - first) / real'(to - from);
      $display("results %0d to %0d took %0d cycles", from, to, last - first);
      $display("FIGURE cycles_per_sample %0.2f", rate);

      // Hold the rate to the throughput budget
      // The budget of 256 reads at 90% of grants plus 20 cycles a lane lies
      // inside the target of 80 cycles, so a loss of grant rate in one lane
      // fails here before the target is missed.
      if (rate > 80.0 * 4.0 / EXPECTED_LANES)
        fail($sformatf("%0.2f cycles per sample, over the target of %0.2f", rate, 80.0 * 4.0 / EXPECTED_LANES));
      if (rate > (256.0 / 0.9 + 20.0) / EXPECTED_LANES)
        fail($sformatf("%0.2f cycles per sample, over the budget of %0.2f", rate, (256.0 / 0.9 + 20.0) / EXPECTED_LANES));
    end
    report_latency();
    check_counters("after the workload");
    reg_expect(ADDR_ERRORS, 32'h0, "after the workload");
    expect_status(16'h0, "after the workload");
  endtask

  // Report the sample latency
  // A sample's latency is the number of ck_core cycles from the edge at which
  // the last beat of its packet is taken on s_axis (tvalid, tready and tlast
  // high) to the edge at which its result beat is taken on m_axis, matched by
  // the tag in bits 63:48 of the result. Every sample of the run counts, the
  // first ones after start-up too, and the 99th percentile is the nearest-rank
  // value. The figures set no limit, but a sample left without a latency is a
  // testbench fault and fails the run.
  task automatic report_latency();
    int sorted [$];
    longint total = 0;
    int rank;
    if (samples_sent == 0) begin
      fail("no sample was timed");
      return;
    end
    if (latencies.size() != samples_sent) begin
      fail($sformatf("%0d of %0d accepted samples have no latency recorded", samples_sent - latencies.size(),
                     samples_sent));
      return;
    end
    sorted = latencies;
    sorted.sort();
    foreach (sorted[index])
      total += sorted[index];
    rank = (99 * sorted.size() + 99) / 100;
    $display("latency of %0d samples: shortest %0d cycles", sorted.size(), sorted[0]);
    $display("FIGURE latency_mean_cycles %0.2f", real'(total) / sorted.size());
    $display("FIGURE latency_p99_cycles %0d", sorted[rank - 1]);
    $display("FIGURE latency_max_cycles %0d", sorted[sorted.size() - 1]);
  endtask

  // run long back-pressure
  task automatic test_backpressure();
    logic [31:0] data;
    bit complete;
    int total;
    start_case(case_name == "" ? "short" : case_name, 1'b0);
    gap_percent = 0;

    // hold results in the queue
    $display("backpressure: results held in the queue");
    ready_mode = READY_STALL;
    send_samples(6, 1'b0, complete);
    wait_idle("results held");
    reg_read(ADDR_STATUS, data);
    if (data !== 32'h2)
      fail($sformatf("STATUS is %08h with 6 results held and the engine idle, expected 00000002", data));
    ready_mode = READY_ALWAYS;
    wait_results(2000);
    expect_status(16'h0, "after the queue drained");

    // fill the result queue and the engine
    $display("backpressure: filling the result queue and the engine");
    ready_mode = READY_STALL;
    total = ENGINE_SLOTS + QUEUE_SLOTS + 24;
    fork
      send_samples(total, 1'b0, complete);
    join_none
    while (samples_sent - results_seen <= QUEUE_SLOTS || core_cycle - last_accept_cycle < 600) begin
      core_wait(50);
      if (samples_sent - results_seen > ENGINE_SLOTS + QUEUE_SLOTS) begin
        fail($sformatf("%0d samples held with no result taken", samples_sent - results_seen));
        break;
      end
      if (packet_replies == packet_requests) begin
        fail("every sample was taken with m_axis_tready held at 0");
        break;
      end
    end

    // check the stalled state
    reg_read(ADDR_STATUS, data);
    $display("backpressure: stalled with %0d samples held, %0d of them in the engine", samples_sent - results_seen,
             data[15:8]);
    if (data[1:0] !== 2'b11 || data[15:8] > ENGINE_SLOTS || data[15:8] == 0)
      fail($sformatf("STATUS is %08h when stalled", data));
    if (samples_sent - results_seen - data[15:8] != QUEUE_SLOTS)
      fail($sformatf("the result queue holds %0d results when stalled, expected %0d",
                     samples_sent - results_seen - data[15:8], QUEUE_SLOTS));
    if (s_axis_tready !== 1'b0)
      fail("s_axis_tready is 1 at a sample header with the engine stalled");

    // drain in bursts
    $display("backpressure: draining in bursts");
    ready_mode = READY_BURSTS;
    ready_percent = 60;
    wait (packet_replies == packet_requests);
    wait_results(60000);
    ready_mode = READY_ALWAYS;
    check_counters("after back-pressure");
    expect_status(16'h0, "after back-pressure");

    full_queue_headers();
  endtask

  // Fill the result queue with m_axis_tready held at 0, and wait until no
  // sample is left in the engine.
  task automatic fill_result_queue(string what);
    logic [31:0] data;
    bit complete;
    int count;
    ready_mode = READY_STALL;
    core_wait(2);
    count = QUEUE_SLOTS - (samples_sent - results_seen);
    if (count > 0) begin
      $display("%s: %0d samples to fill the result queue", what, count);
      send_samples(count, 1'b0, complete);
      if (!complete)
        fail($sformatf("%s: samples cut off", what));
    end
    wait_idle(what);
    reg_read(ADDR_STATUS, data);
    if (data !== 32'h2 || samples_sent - results_seen != QUEUE_SLOTS)
      fail($sformatf("%s: STATUS reads %08h with %0d results held, expected 00000002 with %0d", what, data,
                     samples_sent - results_seen, QUEUE_SLOTS));
  endtask

  // Offer the packet with results waiting. A packet not taken in time is
  // let through by taking results, so that the later checks still run.
  task automatic send_while_full(string what, output bit complete);
    longint start = core_cycle;
    packet_requests++;
    while (packet_replies != packet_requests && core_cycle - start < IMAGE_WAIT_CYCLES)
      core_wait(1);
    if (packet_replies != packet_requests) begin
      fail($sformatf("%s: %0d of %0d beats taken in %0d cycles with %0d results waiting", what, beats_taken,
                     packet.size(), IMAGE_WAIT_CYCLES, samples_sent - results_seen));
      ready_mode = READY_ALWAYS;
      wait (packet_replies == packet_requests);
      ready_mode = READY_STALL;
    end
    complete = packet_complete;
  endtask

  // Build a node image of the first pair words of a cluster.
  task automatic build_first_words(int cluster);
    packet.delete();
    packet.push_back({1'b0, node_header(cluster, 0, FULL_QUEUE_IMAGE_BEATS)});
    for (int beat = 0; beat < FULL_QUEUE_IMAGE_BEATS; beat++)
      packet.push_back({beat == FULL_QUEUE_IMAGE_BEATS - 1, image_a[cluster * PAIR_WORDS + beat]});
  endtask

  // Node images and bad headers are taken while the result queue is full,
  // and a sample header waits in the input buffer until a result leaves.
  task automatic full_queue_headers();
    logic [31:0] data;
    bit complete;
    int spoiled = (used_a[0] < FULL_QUEUE_IMAGE_BEATS) ? used_a[0] : FULL_QUEUE_IMAGE_BEATS;
    int held;
    longint start;
    gap_percent = 0;

    // write cluster 0 from pair word 0 with its own image
    $display("backpressure: node images with the result queue full");
    fill_result_queue("node images");
    build_first_words(0);
    send_while_full("node image with the result queue full", complete);
    if (!complete)
      fail("node image with the result queue full cut off");
    fill_result_queue("after the node image");
    expect_status(16'h2, "after a node image with the result queue full");

    // Spoil cluster 0 and write it again at once, so that the later results
    // show whether the image sent last was written.
    packet.delete();
    packet.push_back({1'b0, node_header(0, 0, spoiled)});
    for (int beat = 0; beat < spoiled; beat++)
      packet.push_back({beat == spoiled - 1, garbage_word()});
    send_while_full("garbage image with the result queue full", complete);
    build_first_words(0);
    send_while_full("second node image with the result queue full", complete);
    if (!complete)
      fail("second node image with the result queue full cut off");
    fill_result_queue("after the node images");
    expect_status(16'h2, "after node images with the result queue full");

    // drop bad headers at once
    $display("backpressure: bad headers with the result queue full");
    build_sample(next_sample);
    packet[0][63:48] = MARKER ^ 16'h0100;
    send_while_full("bad marker with the result queue full", complete);
    dropped_sent++;
    fill_result_queue("bad headers");
    build_sample(next_sample);
    packet[0][47:44] = 4'd3;
    send_while_full("bad type with the result queue full", complete);
    dropped_sent++;
    fill_result_queue("bad headers");
    packet.delete();
    packet.push_back({1'b0, node_header(2, 1000, 25)});
    for (int beat = 0; beat < 25; beat++)
      packet.push_back({beat == 24, garbage_word()});
    send_while_full("node image out of range with the result queue full", complete);
    dropped_sent++;
    fill_result_queue("after the bad headers");
    reg_expect(ADDR_ERRORS, ERR_MARKER | ERR_RANGE, "ERRORS after bad headers with the result queue full");
    reg_expect(ADDR_DROPPED, dropped_sent, "DROPPED after bad headers with the result queue full");
    reg_write(ADDR_ERRORS, ERR_MARKER | ERR_RANGE);

    // hold a sample header until one result leaves
    $display("backpressure: sample header with the result queue full");
    held = results_seen;
    fork
      send_samples(1, 1'b0, complete);
      begin
        core_wait(HEADER_HOLD_CYCLES);
        reg_read(ADDR_STATUS, data);
        $display("backpressure: %0d beats of the sample taken, STATUS %08h, s_axis_tready %b", beats_taken, data,
                 s_axis_tready);
        if (packet_replies == packet_requests || beats_taken > 2 || s_axis_tready !== 1'b0)
          fail($sformatf("a sample went past its header and one beat with the result queue full (%0d beats taken)",
                         beats_taken));
        if (data !== 32'h2)
          fail($sformatf("STATUS reads %08h with a sample header waiting at a full result queue, expected 00000002",
                         data));
        reg_expect(ADDR_SAMPLES, samples_sent, "SAMPLES with a sample header waiting");
        ready_mode = READY_ALWAYS;
        wait (results_seen != held);
        ready_mode = READY_STALL;
        start = core_cycle;
        while (packet_replies != packet_requests && core_cycle - start < IMAGE_WAIT_CYCLES)
          core_wait(1);
        if (packet_replies != packet_requests) begin
          fail("the waiting sample was not taken after a result left");
          ready_mode = READY_ALWAYS;
        end
      end
    join
    if (!complete)
      fail("sample at a full result queue cut off");
    if (results_seen != held + 1)
      fail($sformatf("%0d results left to let one sample in, expected 1", results_seen - held));
    fill_result_queue("after the waiting sample");

    // drain, then run on the image written with the queue full
    $display("backpressure: draining the full queue");
    ready_mode = READY_ALWAYS;
    wait_results(20000);
    check_counters("after the full queue");
    reg_expect(ADDR_ERRORS, 32'h0, "after the full queue");
    expect_status(16'h0, "after the full queue");
    run_samples(sample_count, 1'b0, "image written with the result queue full");
    check_counters("after samples on the image written with the result queue full");
  endtask

  // reload node images between samples
  task automatic test_reload();
    string name = (case_name == "") ? "reload" : case_name;
    logic [31:0] data;
    bit complete;
    load_case(name);
    load_second_image(name);
    start_case(name, 1'b0);
    chunk_beats = 40;
    gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 70;

    // send image b right behind samples in flight
    $display("reload: 40 samples on image a, then image b right behind them");
    fork
      begin
        wait (samples_sent >= 2);
        reg_read(ADDR_STATUS, data);
        if (data[0] !== 1'b1 || data[15:8] == 8'h0)
          fail($sformatf("STATUS is %08h with samples in the engine", data));
        reg_write_refused(ADDR_CLASSES, config_b[1], "configuration write while busy");
      end
      begin
        send_samples(40, 1'b0, complete);
        send_image(1'b1, chunk_beats, complete);
      end
    join
    if (!complete)
      fail("image b cut off");
    wait_results(20000);
    wait_idle("after image b");
    expect_status(16'h0, "after image b");
    check_config("configuration a kept through the reload");

    // run samples on image b
    write_config(1'b1);
    next_sample = 0;
    run_samples(sample_count, 1'b1, "image b");

    // check busy while one long node packet is written
    $display("reload: STATUS while a node image is written");
    wait_idle("before image a");
    write_config(1'b0);
    gap_percent = 0;
    packet.delete();
    packet.push_back({1'b0, node_header(3, 0, PAIR_WORDS)});
    for (int beat = 0; beat < PAIR_WORDS; beat++)
      packet.push_back({beat == PAIR_WORDS - 1, image_a[3 * PAIR_WORDS + beat]});
    fork
      send_packet(complete);
      begin
        core_wait(40);
        reg_read(ADDR_STATUS, data);
        if (data[0] !== 1'b1)
          fail($sformatf("STATUS is %08h while a node image is written", data));
        reg_write_refused(ADDR_MODE, 32'h1, "MODE while a node image is written");
      end
    join
    if (!complete)
      fail("the long node packet was cut off");

    // send samples right behind image a
    $display("reload: image a with samples right behind it");
    wait_idle("before image a");
    chunk_beats = 1024;
    next_sample = 0;
    load_image(1'b0, chunk_beats);
    run_samples(sample_count, 1'b0, "image a again");
    check_counters("after the reload");
    reg_expect(ADDR_ERRORS, 32'h0, "after the reload");
  endtask

  // check every register
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] saved [0:5];
    logic [31:0] rdata;
    bit error;
    bit complete;
    logic [11:0] unmapped [0:11] = '{12'h008, 12'h0FC, 12'h108, 12'h10C, 12'h128, 12'h12C, 12'h13C, 12'h140,
                                      12'h504, 12'h920, 12'h200, 12'hFFC};
    logic [31:0] bad_classes [0:4] = '{32'h0, 32'h9, 32'hF, 32'h18, 32'h8000_0004};
    logic [31:0] bad_trees [0:4] = '{32'h0, 32'h801, 32'hFFF, 32'h1001, 32'h8000_0001};
    logic [31:0] good_classes [0:3] = '{32'h1, 32'h8, 32'h5, 32'h2};
    logic [31:0] good_trees [0:3] = '{32'h800, 32'h1, 32'h555, 32'h2AA};

    load_case(case_name == "" ? "short" : case_name);
    $display("registers: reset values");
    reg_expect(ADDR_RESET_STATUS, 32'h0, "reset value");
    check_reset_config("reset value");
    expect_status(16'h0, "reset value");
    reg_expect(ADDR_ERRORS, 32'h0, "reset value");
    check_counters("reset value");

    // write and read back every field
    $display("registers: read and write");
    reg_write(ADDR_MODE, 32'h1);
    reg_expect(ADDR_MODE, 32'h1, "MODE");
    for (int index = 0; index < 4; index++) begin
      reg_write(ADDR_CLASSES, good_classes[index]);
      reg_expect(ADDR_CLASSES, good_classes[index], "CLASSES");
    end
    for (int index = 0; index < 4; index++)
      reg_write(ADDR_TREES0 + 12'(4 * index), good_trees[(index + 1) % 4]);
    for (int index = 0; index < 4; index++)
      reg_expect(ADDR_TREES0 + 12'(4 * index), good_trees[(index + 1) % 4], "TREES");
    for (int index = 0; index < 4; index++)
      reg_write(ADDR_TREES0 + 12'(4 * index), good_trees[index]);
    for (int index = 0; index < 4; index++)
      reg_expect(ADDR_TREES0 + 12'(4 * index), good_trees[index], "TREES");
    reg_write(ADDR_MODE, 32'h0);
    reg_expect(ADDR_MODE, 32'h0, "MODE");
    for (int index = 0; index < 6; index++)
      reg_read(config_address(index), saved[index]);

    // refuse out-of-range values
    $display("registers: refused writes");
    for (int index = 0; index < 5; index++)
      reg_write_refused(ADDR_CLASSES, bad_classes[index], "CLASSES out of range");
    for (int index = 0; index < 5; index++)
      reg_write_refused(ADDR_TREES0 + 12'(4 * (index % 4)), bad_trees[index], "TREES out of range");

    // refuse writes to read-only registers
    foreach (saved[index])
      config_now[index] = saved[index];
    reg_write_refused(ADDR_ID, 32'h0, "ID is read-only");
    reg_write_refused(ADDR_RESET_STATUS, 32'h1, "RESET_STATUS is read-only");
    reg_write_refused(ADDR_STATUS, 32'h3, "STATUS is read-only");
    reg_write_refused(ADDR_SAMPLES, 32'h5, "SAMPLES is read-only");
    reg_write_refused(ADDR_RESULTS, 32'h5, "RESULTS is read-only");
    reg_write_refused(ADDR_DROPPED, 32'h5, "DROPPED is read-only");

    // refuse unmapped addresses
    foreach (unmapped[index]) begin
      reg_read_refused(unmapped[index], "unmapped address");
      reg_write_refused(unmapped[index], 32'h3, "unmapped address");
    end
    check_id();
    expect_status(16'h0, "after refused writes");
    reg_expect(ADDR_ERRORS, 32'h0, "after refused writes");
    check_counters("after refused writes");
    check_config("after refused writes");

    // Write MODE with reserved bits set. The write may be refused or the bits
    // ignored, and they must read as 0.
    reg_access(1'b1, ADDR_MODE, 32'h8000_0003, rdata, error);
    $display("MODE written with reserved bits: %s", error ? "reg_err" : "done");
    reg_expect(ADDR_MODE, error ? 32'h0 : 32'h1, "MODE written with reserved bits");
    reg_write(ADDR_MODE, 32'h0);

    // run traffic with the case configuration
    $display("registers: traffic");
    write_config(1'b0);
    load_image(1'b0, chunk_beats);
    next_sample = 0;
    ready_mode = READY_RANDOM;
    run_samples(10, 1'b0, "registers");
    check_counters("after traffic");

    // refuse configuration writes while busy
    $display("registers: configuration writes while busy");
    fork
      run_samples(150, 1'b0, "busy");
      begin
        wait (samples_sent >= 14);
        reg_read(ADDR_STATUS, data);
        if (data[0] !== 1'b1 || data[15:8] == 8'h0)
          fail($sformatf("STATUS is %08h during traffic", data));
        reg_write_refused(ADDR_MODE, 32'h1, "MODE while busy");
        reg_write_refused(ADDR_CLASSES, 32'h1, "CLASSES while busy");
        reg_write_refused(ADDR_TREES0 + 12'h8, 32'h2, "TREES2 while busy");
        if (samples_sent >= 150)
          fail("the writes while busy came after the traffic");
      end
    join
    check_config("after writes while busy");
    check_counters("after busy writes");

    // set and clear every ERRORS bit
    $display("registers: ERRORS");
    send_bad_marker();
    send_short_sample();
    send_range_image();
    reg_expect(ADDR_ERRORS, ERR_MARKER | ERR_LENGTH | ERR_RANGE, "ERRORS after three bad packets");

    // leave clusters 1 and 3 incomplete and drop a sample
    $display("registers: STATUS incomplete bits and ERRORS.IMAGE");
    packet.delete();
    packet.push_back({1'b0, node_header(1, 0, used_a[1] + 2)});
    for (int beat = 0; beat < used_a[1]; beat++)
      packet.push_back({beat == used_a[1] - 1, image_a[PAIR_WORDS + beat]});
    send_dropped("short node image");
    packet.delete();
    packet.push_back({1'b0, node_header(3, 0, used_a[3])});
    for (int beat = 0; beat <= used_a[3]; beat++)
      packet.push_back({beat == used_a[3], image_a[3 * PAIR_WORDS + beat]});
    send_dropped("long node image");
    reg_expect(ADDR_STATUS, 32'h000A_0000, "STATUS with clusters 1 and 3 incomplete");
    run_samples(1, 1'b0, "sample on an incomplete image");
    restore_cluster(1);
    reg_expect(ADDR_STATUS, 32'h0008_0000, "STATUS with cluster 3 incomplete");
    restore_cluster(3);
    expect_status(16'h0, "STATUS with every image whole");

    // end every walk of cluster 0 at the walk limit
    $display("registers: ERRORS.WALK");
    reg_write(ADDR_TREES0, 32'h8);
    config_now[2] = 32'h8;
    send_looping_image(0);
    run_looping_sample("registers");

    // clear each bit on its own
    reg_expect(ADDR_ERRORS, 32'h1F, "ERRORS after five kinds of error");
    reg_write(ADDR_ERRORS, 32'h0);
    reg_expect(ADDR_ERRORS, 32'h1F, "ERRORS after writing 0");
    reg_write(ADDR_ERRORS, ERR_IMAGE);
    reg_expect(ADDR_ERRORS, 32'h17, "ERRORS after clearing IMAGE");
    reg_write(ADDR_ERRORS, ERR_WALK);
    reg_expect(ADDR_ERRORS, 32'h07, "ERRORS after clearing WALK");
    reg_write(ADDR_ERRORS, ERR_LENGTH);
    reg_expect(ADDR_ERRORS, 32'h05, "ERRORS after clearing LENGTH");
    reg_write(ADDR_ERRORS, 32'hFFFF_FFE0);
    reg_expect(ADDR_ERRORS, 32'h05, "ERRORS after writing reserved bits");
    reg_write(ADDR_ERRORS, 32'h5);
    reg_expect(ADDR_ERRORS, 32'h0, "ERRORS after clearing all");
    check_counters("after the walk limit");
    restore_cluster(0);
    write_config(1'b0);
    run_samples(6, 1'b0, "after bad packets");
    check_counters("after bad packets");
    check_config("after bad packets");
  endtask

  // Each root of the first eight trees points back at its own pair word, so
  // every walk of the cluster loops until the walk limit ends it.
  task automatic send_looping_image(int cluster);
    bit complete;
    packet.delete();
    packet.push_back({1'b0, node_header(cluster, 0, 4)});
    for (int pair = 0; pair < 4; pair++)
      packet.push_back({pair == 3, 32'(pair << 7), 32'(pair << 7)});
    send_packet(complete);
    if (!complete)
      fail("looping image cut off");
  endtask

  function automatic logic [63:0] walk_error_beat(logic [15:0] tag);
    return {tag, 12'h0, 1'b1, 3'h0, 32'h0};
  endfunction

  // The last thread left in a loop reads once a node loop, so a sample
  // that ends at the walk limit takes at most WALK_LIMIT node loops.
  function automatic int walk_bound_cycles(int looping, int count);
    return 20000 + 600 * count + looping * NODE_LOOP_CYCLES * WALK_LIMIT;
  endfunction

  task automatic run_looping_sample(string what);
    bit complete;
    logic [15:0] tag;
    if (image_flags_known != 4'hF || image_flags != 4'h0)
      fail($sformatf("%s: looping sample sent with incomplete bits %b of %b known", what, image_flags,
                     image_flags_known));
    build_sample(next_sample);
    tag = packet[0][15:0];
    send_packet(complete);
    if (!complete)
      fail($sformatf("%s: looping sample cut off", what));
    expect_result(walk_error_beat(tag), -1);
    samples_sent++;
    next_sample++;
    extend_watchdog(walk_bound_cycles(1, 1));
    wait_results(walk_bound_cycles(1, 1));
    $display("%s: walk_error result checked", what);
  endtask

  // build bad packets
  function automatic logic [63:0] garbage_word();
    // Use leaves with large scores, so that a stray write changes results.
    return {32'h8000_3F00 | 32'($urandom_range(255)), 32'h8001_3F00 | 32'($urandom_range(255))};
  endfunction

  task automatic send_dropped(string what);
    bit complete;
    send_packet(complete);
    if (!complete)
      fail({what, " cut off"});
    dropped_sent++;
  endtask

  task automatic send_bad_marker();
    build_sample(next_sample);
    packet[0][63:48] = MARKER ^ 16'h0100;
    send_dropped("bad marker");
  endtask

  task automatic send_bad_type(logic [3:0] kind);
    build_sample(next_sample);
    packet[0][47:44] = kind;
    send_dropped("bad type");
  endtask

  task automatic send_short_sample();
    build_sample(next_sample);
    packet.pop_back();
    packet[3][64] = 1'b1;
    send_dropped("short sample");
  endtask

  task automatic send_long_sample();
    build_sample(next_sample);
    packet[4][64] = 1'b0;
    packet.push_back({1'b1, sample_words[1]});
    send_dropped("long sample");
  endtask

  task automatic send_bad_sample_length(int length);
    build_sample(next_sample);
    packet[0][43:32] = length[11:0];
    while (packet.size() > length + 1)
      void'(packet.pop_back());
    while (packet.size() < length + 1)
      packet.push_back({1'b0, sample_words[2]});
    foreach (packet[index])
      packet[index][64] = (index == packet.size() - 1);
    send_dropped("sample with a wrong length");
  endtask

  task automatic send_header_only(bit node);
    packet.delete();
    packet.push_back({1'b1, node ? node_header(0, 0, 4) : sample_header(16'h5A5A)});
    send_dropped("header with tlast");
  endtask

  task automatic send_garbage_image(int cluster, int start, int length, int header_length, int beats, string what);
    packet.delete();
    packet.push_back({1'b0, node_header(cluster, start, header_length)});
    for (int beat = 0; beat < beats; beat++)
      packet.push_back({beat == beats - 1, garbage_word()});
    send_dropped(what);
  endtask

  task automatic send_range_image();
    send_garbage_image(1, 1, 1024, 1024, 1024, "node image out of range");
  endtask

  // Overwrite pair words with garbage through a good packet.
  task automatic spoil_words(int cluster, int length);
    bit complete;
    packet.delete();
    packet.push_back({1'b0, node_header(cluster, 0, length)});
    for (int beat = 0; beat < length; beat++)
      packet.push_back({beat == length - 1, garbage_word()});
    send_packet(complete);
    if (!complete)
      fail("garbage image cut off");
  endtask

  // Rewrite one cluster's image, so that one fault does not spoil later checks.
  task automatic restore_cluster(int cluster);
    bit complete;
    packet.delete();
    packet.push_back({1'b0, node_header(cluster, 0, used_a[cluster])});
    for (int beat = 0; beat < used_a[cluster]; beat++)
      packet.push_back({beat == used_a[cluster] - 1, image_a[cluster * PAIR_WORDS + beat]});
    send_packet(complete);
    if (!complete)
      fail($sformatf("image of cluster %0d cut off", cluster));
  endtask

  // Send a whole image to every cluster that may be incomplete.
  task automatic repair_images(string what);
    for (int cluster = 0; cluster < 4; cluster++)
      if (image_flags[cluster] || !image_flags_known[cluster]) begin
        $display("%s: whole image for cluster %0d", what, cluster);
        restore_cluster(cluster);
      end
  endtask

  // Rewrite pair word 0 of a cluster with its own value in a whole packet of
  // one beat, which clears the flag and leaves the image as it was.
  task automatic rewrite_first_word(int cluster);
    bit complete;
    packet.delete();
    packet.push_back({1'b0, node_header(cluster, 0, 1)});
    packet.push_back({1'b1, image_a[cluster * PAIR_WORDS]});
    send_packet(complete);
    if (!complete)
      fail("one-beat image cut off");
  endtask

  task automatic expect_errors(logic [31:0] bits, string what);
    reg_expect(ADDR_ERRORS, bits, {what, ", ERRORS"});
    reg_expect(ADDR_DROPPED, dropped_sent, {what, ", DROPPED"});
    expect_status(16'h0, what);
    reg_write(ADDR_ERRORS, bits);
    reg_expect(ADDR_ERRORS, 32'h0, {what, ", ERRORS cleared"});
    repair_images(what);
    run_samples(3, 1'b0, {what, ", good traffic"});
  endtask

  // Check one bad packet's error and clear every bit, with no traffic after it.
  task automatic expect_error_only(logic [31:0] bits, string what);
    reg_expect(ADDR_ERRORS, bits, {what, ", ERRORS"});
    reg_expect(ADDR_DROPPED, dropped_sent, {what, ", DROPPED"});
    reg_write(ADDR_ERRORS, ERR_MARKER | ERR_LENGTH | ERR_RANGE | ERR_IMAGE | ERR_WALK);
  endtask

  // Samples on an incomplete image are dropped with ERRORS.IMAGE and give no
  // result, until a whole image for that cluster arrives.
  task automatic expect_incomplete(int cluster, string what);
    if (!image_flags_known[cluster] || !image_flags[cluster])
      fail($sformatf("%s: the bench does not hold cluster %0d incomplete", what, cluster));
    expect_status(16'h0, {what, ", incomplete bit"});
    run_samples(3, 1'b0, {what, ", samples on an incomplete image"});
    wait_idle(what);
    reg_expect(ADDR_ERRORS, ERR_IMAGE, {what, ", ERRORS after samples"});
    check_counters({what, ", samples dropped"});
    reg_write(ADDR_ERRORS, ERR_IMAGE);
  endtask

  task automatic expect_complete_again(int cluster, string what);
    rewrite_first_word(cluster);
    if (image_flags[cluster])
      fail($sformatf("%s: the bench still holds cluster %0d incomplete", what, cluster));
    expect_status(16'h0, {what, ", after a whole image"});
    run_samples(3, 1'b0, {what, ", samples after a whole image"});
    reg_expect(ADDR_ERRORS, 32'h0, {what, ", ERRORS after a whole image"});
    check_counters(what);
  endtask

  // send bad packets between good traffic
  task automatic test_packets();
    bit complete;
    int length;
    start_case(case_name == "" ? "short" : case_name, 1'b0);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    gap_percent = 5;
    run_samples(4, 1'b0, "packets");

    $display("packets: short sample");
    send_short_sample();
    expect_errors(ERR_LENGTH, "short sample");

    $display("packets: long sample");
    send_long_sample();
    expect_errors(ERR_LENGTH, "long sample");

    $display("packets: sample length fields 3 and 5");
    send_bad_sample_length(3);
    send_bad_sample_length(5);
    expect_errors(ERR_LENGTH, "sample length field");

    $display("packets: bad marker and type");
    send_bad_marker();
    expect_errors(ERR_MARKER, "bad marker");
    send_bad_type(4'd0);
    send_bad_type(4'd3);
    send_bad_type(4'd9);
    expect_errors(ERR_MARKER, "bad type");

    $display("packets: headers with tlast");
    send_header_only(1'b0);
    send_header_only(1'b1);
    expect_errors(ERR_LENGTH, "header with tlast");

    $display("packets: node image lengths 0 and 1025");
    send_garbage_image(0, 0, 0, 0, 3, "node image of length 0");
    send_garbage_image(0, 0, 1025, 1025, 8, "node image of length 1025");
    expect_errors(ERR_LENGTH, "node image length");

    $display("packets: node image out of range");
    send_range_image();
    send_garbage_image(2, 1000, 25, 25, 25, "node image out of range");
    expect_errors(ERR_RANGE, "node image range");

    $display("packets: length checked ahead of range");
    send_garbage_image(3, 1023, 0, 1025, 4, "node image of length 1025 out of range");
    expect_errors(ERR_LENGTH, "length ahead of range");

    // Range is decided by the header, ahead of tlast on the header and of the
    // payload length. The images start at pair word 1, so that a stray write
    // shows in the results.
    $display("packets: range checked ahead of tlast");
    packet.delete();
    packet.push_back({1'b1, node_header(1, 1, PAIR_WORDS)});
    send_dropped("node header out of range with tlast");
    expect_error_only(ERR_RANGE, "node header out of range with tlast");
    send_garbage_image(1, 1, 1024, 1024, 12, "short node image out of range");
    expect_error_only(ERR_RANGE, "short node image out of range");
    send_garbage_image(1, 1, 1024, 1024, 1030, "long node image out of range");
    expect_error_only(ERR_RANGE, "long node image out of range");
    expect_status(16'h0, "after images out of range");
    run_samples(3, 1'b0, "after images out of range");
    check_counters("after images out of range");

    // A short image writes the beats ahead of the one with tlast, which is
    // dropped, so the repair must land and the last beat must not.
    $display("packets: short node image");
    length = used_a[0] - 1;
    spoil_words(0, length);
    packet.delete();
    packet.push_back({1'b0, node_header(0, 0, length + 6)});
    for (int beat = 0; beat < length; beat++)
      packet.push_back({1'b0, image_a[beat]});
    packet.push_back({1'b1, garbage_word()});
    send_dropped("short node image");
    expect_error_only(ERR_LENGTH, "short node image");
    expect_incomplete(0, "short node image");

    // The header checks come ahead of IMAGE, and a node image that fails
    // one of them leaves every flag as it was.
    $display("packets: checks ahead of IMAGE");
    send_bad_marker();
    expect_error_only(ERR_MARKER, "bad marker on an incomplete image");
    send_bad_type(4'd3);
    expect_error_only(ERR_MARKER, "bad type on an incomplete image");
    send_bad_sample_length(5);
    expect_error_only(ERR_LENGTH, "sample length field on an incomplete image");
    send_garbage_image(1, 1000, 25, 25, 25, "node image out of range");
    expect_error_only(ERR_RANGE, "node image out of range on an incomplete image");
    send_garbage_image(2, 0, 0, 0, 3, "node image of length 0");
    expect_error_only(ERR_LENGTH, "node image of length 0 on an incomplete image");
    send_header_only(1'b0);
    expect_error_only(ERR_LENGTH, "sample header with tlast on an incomplete image");
    send_header_only(1'b1);
    expect_error_only(ERR_LENGTH, "node header with tlast on an incomplete image");
    expect_status(16'h0, "node header with tlast on an incomplete image");

    // A sample dropped for IMAGE is dropped up to its tlast, so a short or
    // long one sets IMAGE and not LENGTH.
    $display("packets: short and long samples on an incomplete image");
    send_short_sample();
    expect_error_only(ERR_IMAGE, "short sample on an incomplete image");
    send_long_sample();
    expect_error_only(ERR_IMAGE, "long sample on an incomplete image");
    reg_expect(ADDR_ERRORS, 32'h0, "after the checks ahead of IMAGE");
    expect_status(16'h0, "after the checks ahead of IMAGE");
    expect_complete_again(0, "short node image");

    // A long image writes its length and drops the rest, which would spoil
    // the words after it.
    $display("packets: long node image");
    length = (used_a[1] > 3) ? used_a[1] - 3 : 1;
    spoil_words(1, length);
    packet.delete();
    packet.push_back({1'b0, node_header(1, 0, length)});
    for (int beat = 0; beat < length; beat++)
      packet.push_back({1'b0, image_a[PAIR_WORDS + beat]});
    for (int beat = 0; beat < 3; beat++)
      packet.push_back({beat == 2, garbage_word()});
    send_dropped("long node image");
    expect_error_only(ERR_LENGTH, "long node image");
    expect_incomplete(1, "long node image");
    expect_complete_again(1, "long node image");

    // cut a long node image with a reset and resume it in mid-packet
    $display("packets: ck_core reset in a long node image");
    test_reset_in_image();

    $display("packets: ck_core reset right after a whole node image");
    test_reset_after_image();

    check_counters("after the packet run");
  endtask

  task automatic test_reset_in_image();
    bit complete;
    logic [63:0] first;
    logic [64:0] tail [$];
    int cut_at;
    packet.delete();
    packet.push_back({1'b0, node_header(2, 0, PAIR_WORDS)});
    for (int beat = 0; beat < PAIR_WORDS; beat++)
      packet.push_back({beat == PAIR_WORDS - 1, image_a[2 * PAIR_WORDS + beat]});
    fork
      send_packet(complete);
      begin
        core_wait(300);
        pulse_core_reset(core_period * 20.3);
      end
    join
    if (complete)
      fail("the node image finished before the reset");
    cut_at = beats_taken;
    tail = packet[cut_at:$];
    recover_core("reset in a node image");
    expect_incomplete(2, "reset in a node image");

    // resume the cut-off packet at its first beat not taken
    $display("packets: resuming the node image after beat %0d", cut_at);
    packet = tail;
    first = packet[0][63:0];
    send_packet(complete);
    if (!complete)
      fail("resumed tail cut off");
    if (first[63:48] != MARKER || (first[47:44] != TYPE_SAMPLE && first[47:44] != TYPE_NODE)) begin
      dropped_sent++;
      expect_error_only(ERR_MARKER, "resumed tail of a node image");
      expect_status(16'h0, "after the resumed tail");
    end else begin
      $display("the resumed tail starts with a valid header, so its errors are not checked");
      wait_idle("after the resumed tail");
      reg_write(ADDR_ERRORS, ERR_MARKER | ERR_LENGTH | ERR_RANGE | ERR_IMAGE | ERR_WALK);
      reg_read(ADDR_DROPPED, first[31:0]);
      dropped_sent = first[31:0];
    end

    // end the drops with a whole image
    wait_idle("after the resumed tail");
    load_image(1'b0, chunk_beats);
    expect_status(16'h0, "after a whole image");
    run_samples(8, 1'b0, "after a reset in a node image");
    reg_expect(ADDR_ERRORS, 32'h0, "after a reset in a node image");
  endtask

  // A whole image that ends in the eight cycles before a reset takes effect
  // may keep its flag set, so the bench holds that flag unknown and sends the
  // image again. The first reset falls while the last beat is offered.
  task automatic test_reset_after_image();
    logic [31:0] data;
    bit complete;
    int delays [0:3] = '{-1, 0, 2, 5};
    gap_percent = 0;
    foreach (delays[index]) begin
      packet.delete();
      packet.push_back({1'b0, node_header(3, 0, used_a[3])});
      for (int beat = 0; beat < used_a[3]; beat++)
        packet.push_back({beat == used_a[3] - 1, image_a[3 * PAIR_WORDS + beat]});
      beats_taken = 0;
      if (delays[index] < 0) begin
        fork
          send_packet(complete);
          begin
            wait (beats_taken == packet.size() - 1);
            #0.1;
            $display("rst_core_n falls with the last beat offered at %0.3f ns", $realtime);
            rst_core_n = 1'b0;
            #(core_period * 4.3);
            rst_core_n = 1'b1;
          end
        join
      end else begin
        send_packet(complete);
        if (!complete)
          fail("whole image ahead of a reset cut off");
        core_wait(delays[index]);
        pulse_core_reset(core_period * 4.3);
      end
      recover_core("reset right after a whole image");
      if (image_flags_known[3])
        fail("the bench holds the flag of an image that ended just before a reset as known");
      reg_read(ADDR_STATUS, data);
      $display("reset %s: incomplete bits %b", delays[index] < 0 ? "with the last beat offered" :
               $sformatf("%0d cycles after a whole image", delays[index]), data[19:16]);
      repair_images("reset right after a whole image");
      expect_status(16'h0, "after the image was sent again");
      run_samples(4, 1'b0, "reset right after a whole image");
      check_counters("reset right after a whole image");
    end
    gap_percent = 5;
  endtask

  // reset ck_core in traffic
  task automatic test_reset_core();
    logic [31:0] rdata;
    bit error;
    bit complete;
    bit image_complete;
    bit early_ok;
    int sent_at_request = 0;
    int sent_at_fall = 0;
    bit acknowledged;
    start_case(case_name == "" ? "short" : case_name, 1'b0);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    run_samples(6, 1'b0, "before resets");

    // reset for a long time in mid-traffic, with accesses during and right after it
    $display("reset_core: long reset in mid-traffic");
    fork
      send_samples(200, 1'b0, complete);
      begin
        core_wait(150);
        fork
          reg_access(1'b0, ADDR_SAMPLES, 32'h0, rdata, error);
          begin
            wait (reg_req === 1'b1);
            sent_at_request = samples_sent;
            sent_at_fall = samples_sent;
            assert_core_reset();
          end
        join
        $display("read of SAMPLES across the fall of rst_core_n: %s, %0d with %0d sent", error ? "reg_err" : "done",
                 rdata, sent_at_request);

        // A read answered before the reset returns the count of that moment.
        if (!error && (rdata + 2 < sent_at_request || rdata > sent_at_fall + 1))
          fail($sformatf("SAMPLES read across the fall of rst_core_n gave %0d with %0d to %0d sent", rdata, sent_at_request,
                         sent_at_fall));
        reg_wait(4);
        reg_read_refused(ADDR_MODE, "MODE during a ck_core reset");
        reg_write_refused(ADDR_CLASSES, 32'h3, "CLASSES during a ck_core reset");
        reg_expect(ADDR_RESET_STATUS, 32'h1, "RESET_STATUS during a ck_core reset");
        check_id();
        reg_read_refused(ADDR_SAMPLES, "SAMPLES during a ck_core reset");
        release_core_reset();

        // access in the first ck_reg cycle and offer a beat in the first ck_core cycle
        fork
          begin
            reg_access(1'b1, ADDR_CLASSES, 32'h4, rdata, error);
            early_ok = !error;
            $display("write in the first ck_reg cycle after release: %s", error ? "reg_err" : "done");
          end
          begin
            packet.delete();
            packet.push_back({1'b0, node_header(0, 0, used_a[0])});
            for (int beat = 0; beat < used_a[0]; beat++)
              packet.push_back({beat == used_a[0] - 1, image_a[beat]});
            send_packet(image_complete);
          end
        join
      end
    join
    if (complete)
      fail("the reset did not cut the samples off");
    if (!image_complete)
      fail("node image after the reset cut off");
    wait_core_ready();
    wait_idle("after the long reset");
    reg_expect(ADDR_CLASSES, early_ok ? 32'h4 : 32'h8, "CLASSES after the early write");
    reg_expect(ADDR_MODE, 32'h0, "MODE after reset");
    reg_expect(ADDR_ERRORS, 32'h0, "ERRORS after reset");
    check_counters("counters after reset");
    write_config(1'b0);
    run_samples(10, 1'b0, "after the long reset");
    check_counters("after the long reset");

    // pulse the reset for one cycle in mid-traffic
    $display("reset_core: single-cycle reset pulse in mid-traffic");
    fork
      send_samples(200, 1'b0, complete);
      begin
        core_wait(120);
        pulse_core_reset(core_period);
      end
    join
    if (complete)
      fail("the single-cycle reset did not cut the samples off");
    recover_core("single-cycle reset");
    run_samples(12, 1'b0, "after the single-cycle reset");
    check_counters("after the single-cycle reset");

    // A read that the ck_core domain answered before its reset returns the
    // value read, even when the front end sees the answer only after it.
    // The reset falls 2.4 ck_reg cycles after the request, between the
    // answer of the ck_core domain and reg_ack in this design.
    $display("reset_core: reset between the answer of a read and its acknowledge");
    fork
      send_samples(200, 1'b0, complete);
      begin
        core_wait(120);
        fork
          reg_access(1'b0, ADDR_SAMPLES, 32'h0, rdata, error);
          begin
            wait (reg_req === 1'b1);
            sent_at_request = samples_sent;
            #(reg_period * 2.4);
            sent_at_fall = samples_sent;
            acknowledged = reg_ack;
            pulse_core_reset(core_period * 3.0);
          end
        join
      end
    join
    $display("read of SAMPLES with reg_ack %b at the fall of rst_core_n: %s, %0d with %0d to %0d sent", acknowledged,
             error ? "reg_err" : "done", rdata, sent_at_request, sent_at_fall);
    if (!error && (rdata + 2 < sent_at_request || rdata > sent_at_fall + 1))
      fail($sformatf("SAMPLES read across a reset gave %0d with %0d to %0d sent", rdata, sent_at_request, sent_at_fall));
    recover_core("reset after the answer of a read");
    run_samples(6, 1'b0, "after the reset after the answer of a read");

    // A write raised just before a reset is done before it or not at all,
    // so CLASSES holds its reset value afterwards either way.
    $display("reset_core: configuration write raised just before a reset");
    wait_idle("before the write");
    fork
      reg_access(1'b1, ADDR_CLASSES, 32'h3, rdata, error);
      begin
        wait (reg_req === 1'b1);
        pulse_core_reset(core_period);
      end
    join
    $display("write of CLASSES across the fall of rst_core_n: %s", error ? "reg_err" : "done");
    recover_core("write raised just before a reset");

    // reset at an edge where a beat is offered and results wait
    $display("reset_core: reset 100 ps ahead of an edge with s_axis_tvalid high and results waiting");
    ready_mode = READY_STALL;
    fork
      send_samples(200, 1'b0, complete);
      begin
        wait (samples_sent >= 10);
        do begin
          @(posedge ck_core);
          #(core_period - 0.1);
        end while (s_axis_tvalid !== 1'b1);
        $display("rst_core_n falls with s_axis_tvalid high at %0.3f ns", $realtime);
        rst_core_n = 1'b0;
        #(core_period * 9.7);
        rst_core_n = 1'b1;
      end
    join
    if (complete)
      fail("the reset with s_axis_tvalid high did not cut the samples off");
    ready_mode = READY_RANDOM;
    recover_core("reset with s_axis_tvalid high");
    run_samples(12, 1'b0, "after the reset with s_axis_tvalid high");
    check_counters("after the resets");
  endtask

  // reset ck_reg in traffic
  task automatic test_reset_reg();
    logic [31:0] data;
    logic [31:0] rdata;
    bit error;
    bit complete;
    start_case(case_name == "" ? "short" : case_name, 1'b0);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    gap_percent = 10;

    // reset during a read in mid-traffic
    $display("reset_reg: reset during a STATUS read in mid-traffic");
    fork
      run_samples(40, 1'b0, "traffic through a register reset");
      begin
        wait (samples_sent >= 8);
        fork
          reg_access(1'b0, ADDR_STATUS, 32'h0, rdata, error);
          begin
            wait (reg_req === 1'b1);
            pulse_reg_reset(reg_period * 5.6);
          end
        join
        if (error)
          fail("the STATUS read across a register reset gave reg_err");
        wait (rst_reg_n === 1'b1);
        @(posedge ck_reg);
        reg_read(ADDR_ID, data);
        if (data[31:8] !== ID_PREFIX)
          fail($sformatf("ID read right after rst_reg_n rose gave %08h", data));
      end
    join
    check_config("after a register reset in traffic");
    check_counters("after a register reset in traffic");

    // reset during a configuration write while idle
    $display("reset_reg: reset during a configuration write");
    wait_idle("before the write");
    fork
      reg_access(1'b1, ADDR_CLASSES, 32'h2, rdata, error);
      begin
        wait (reg_req === 1'b1);
        pulse_reg_reset(reg_period * 3.3);
      end
    join
    if (error)
      fail("the CLASSES write across a register reset gave reg_err");
    reg_expect(ADDR_CLASSES, 32'h2, "CLASSES written across a register reset");
    write_config(1'b0);

    // reset while the engine holds results, with an access right after release
    $display("reset_reg: reset with results waiting");
    ready_mode = READY_STALL;
    fork
      run_samples(20, 1'b0, "traffic with results held");
      begin
        wait (samples_sent >= 12);
        pulse_reg_reset(reg_period * 2.2);
        @(posedge ck_reg);
        reg_read(ADDR_SAMPLES, data);
        if (data > samples_sent || data < 12)
          fail($sformatf("SAMPLES reads %0d with %0d sent", data, samples_sent));
        ready_mode = READY_RANDOM;
      end
    join

    // drop the reset just ahead of an edge with the acknowledge up
    $display("reset_reg: reset 100 ps ahead of an edge under a register access");
    fork
      run_samples(20, 1'b0, "traffic through a reset under an access");
      begin
        wait (samples_sent >= 4);
        reset_under_acknowledge();
      end
    join

    // answered and waiting writes across short and long register resets
    $display("reset_reg: register resets under raised write requests");
    reset_after_answered_write(0.004);
    reset_after_answered_write(reg_period * 2.1);
    wait_idle("before the waiting writes");
    reset_before_answer(0.004, (config_now[1] == 32'h3) ? 32'h5 : 32'h3);
    reset_before_answer(reg_period * 2.1, (config_now[1] == 32'h6) ? 32'h2 : 32'h6);
    check_counters("after the register resets");
    check_config("after the register resets");
    reg_expect(ADDR_ERRORS, 32'h0, "after the register resets");
  endtask

  // The acknowledge holds at the edges before the reset takes effect. The
  // request, still raised, has been answered, so it is not served again
  // after the release, and the next request is served normally.
  task automatic reset_under_acknowledge();
    logic [31:0] held_data;
    logic [31:0] data;
    bit held_error;
    int waited = 0;
    @(posedge ck_reg);
    #(reg_drive);
    reg_active = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_ID[11:2];
    reg_req = 1'b1;
    do begin
      @(posedge ck_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited <= ACK_CYCLES);
    held_data = reg_rdata;
    held_error = reg_err;
    if (reg_ack !== 1'b1 || held_error !== 1'b0 || held_data[31:8] !== ID_PREFIX)
      fail($sformatf("read of ID before the register reset: reg_ack %b, reg_err %b, %08h", reg_ack, held_error, held_data));

    // fall 100 ps ahead of the next edge
    #(reg_period - 0.1);
    $display("rst_reg_n falls with reg_ack high at %0.3f ns", $realtime);
    rst_reg_n = 1'b0;
    expect_ack_held(held_data, held_error);
    reg_wait(3);
    rst_reg_n = 1'b1;

    // keep the answered request raised past the answer bound
    expect_no_second_ack("read of ID");
    drop_request("read of ID");
    reg_read(ADDR_ID, data);
    if (data[31:8] !== ID_PREFIX)
      fail($sformatf("read of ID after an answered request across a register reset gave %08h", data));
  endtask

  // Check the acknowledge at the edges between the fall of rst_reg_n and
  // the reset taking effect.
  task automatic expect_ack_held(logic [31:0] held_data, bit held_error);
    for (int edge_number = 1; edge_number <= REG_ACT_EDGES; edge_number++) begin
      @(posedge ck_reg);
      if (reg_ack !== 1'b1 || reg_rdata !== held_data || reg_err !== held_error)
        fail($sformatf("the acknowledge changed at ck_reg edge %0d after rst_reg_n fell: reg_ack %b, reg_err %b, %08h",
                       edge_number, reg_ack, reg_err, reg_rdata));
    end
  endtask

  // An answered request gets no second acknowledge, however long it stays
  // raised after the release.
  task automatic expect_no_second_ack(string what);
    while (rst_reg_n !== 1'b1 || reg_rise_edge < reg_fall_edge ||
           reg_edges - reg_rise_edge < ANSWER_WATCH_EDGES) begin
      @(posedge ck_reg);
      if (reg_edges - reg_fall_edge > REG_ACT_EDGES && reg_ack !== 1'b0) begin
        fail($sformatf("%s: reg_ack is %b %0d ck_reg edges after rst_reg_n rose, for a request answered before the reset",
                       what, reg_ack, reg_edges - reg_rise_edge));
        break;
      end
    end
  endtask

  // Drop a request held by the bench and wait for reg_ack to fall.
  task automatic drop_request(string what);
    int waited = 0;
    #(reg_drive);
    reg_req = 1'b0;
    reg_we = $urandom_range(1);
    reg_addr = $urandom;
    reg_wdata = $urandom;
    do begin
      @(posedge ck_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited <= ACK_CYCLES);
    if (reg_ack !== 1'b0)
      fail($sformatf("%s: reg_ack stays 1 after the request fell", what));
    reg_active = 1'b0;
  endtask

  // drop a header with a bad marker and tlast
  task automatic send_marker_header();
    packet.delete();
    packet.push_back({1'b1, 16'h1234, TYPE_SAMPLE, 12'd4, reserved_bits(32'hFFFF_FFFF)});
    send_dropped("header with a bad marker");
  endtask

  // A write of ERRORS answered before a register reset, with its request
  // still raised, is not done again after the release, so the error that
  // came after the write stays set.
  task automatic reset_after_answered_write(real low_ns);
    logic [31:0] held_data;
    bit held_error;
    int falls;
    int waited = 0;
    $display("reset_reg: register reset under an answered write of ERRORS");
    send_marker_header();
    reg_expect(ADDR_ERRORS, ERR_MARKER, "ERRORS after a bad marker");

    // clear ERRORS and keep the request raised
    @(posedge ck_reg);
    #(reg_drive);
    reg_active = 1'b1;
    reg_we = 1'b1;
    reg_addr = ADDR_ERRORS[11:2];
    reg_wdata = ERR_MARKER;
    reg_req = 1'b1;
    do begin
      @(posedge ck_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited <= ACK_CYCLES);
    held_data = reg_rdata;
    held_error = reg_err;
    if (reg_ack !== 1'b1 || held_error !== 1'b0 || held_data !== 32'h0)
      fail($sformatf("write of ERRORS: reg_ack %b, reg_err %b, %08h after %0d cycles", reg_ack, held_error, held_data,
                     waited));
    $display("write of ERRORS answered after %0d ck_reg cycles, request held", waited);

    // set MARKER again behind the answered write
    send_marker_header();
    core_wait(20);

    // pulse the reset under the raised request
    falls = reg_falls;
    fork
      pulse_reg_reset(low_ns);
      begin
        wait (reg_falls != falls);
        expect_ack_held(held_data, held_error);
      end
    join
    expect_no_second_ack("write of ERRORS");
    drop_request("write of ERRORS");

    // read the error that came after the write
    reg_expect(ADDR_ERRORS, ERR_MARKER, "ERRORS after a register reset under an answered write");
    reg_expect(ADDR_DROPPED, dropped_sent, "DROPPED after a register reset under an answered write");
    reg_write(ADDR_ERRORS, ERR_MARKER);
  endtask

  // A write of CLASSES still waiting for its answer when rst_reg_n pulses is
  // served once after the release, as a new access.
  task automatic reset_before_answer(real low_ns, logic [31:0] value);
    int releases = reg_releases;
    int acks = 0;
    int ack_edge = -1;
    bit level = 1'b0;
    @(posedge ck_reg);
    #(reg_drive);
    reg_active = 1'b1;
    reg_we = 1'b1;
    reg_addr = ADDR_CLASSES[11:2];
    reg_wdata = value;
    reg_req = 1'b1;
    fork
      begin
        #(reg_period * 0.3 + 0.011);
        $display("rst_reg_n low for %0.3f ns at %0.3f ns, with a write of CLASSES waiting", low_ns, $realtime);
        rst_reg_n = 1'b0;
        #(low_ns);
        rst_reg_n = 1'b1;
      end

      // count acknowledges up to well past the answer bound after the release
      begin
        while (reg_releases == releases || reg_edges - reg_rise_edge < ANSWER_WATCH_EDGES) begin
          @(posedge ck_reg);
          if (reg_ack === 1'b1 && !level) begin
            acks++;
            if (ack_edge < 0)
              ack_edge = reg_edges;
            if (reg_err !== 1'b0 || reg_rdata !== 32'h0)
              fail($sformatf("write of CLASSES across a register reset: reg_err %b, %08h", reg_err, reg_rdata));
          end
          level = reg_ack === 1'b1;
        end
      end
    join
    $display("write of CLASSES across a register reset: %0d acknowledges, the first %0d ck_reg edges after the release",
             acks, ack_edge - reg_rise_edge);
    if (acks != 1)
      fail($sformatf("write of CLASSES waiting across a register reset of %0.3f ns got %0d acknowledges", low_ns,
                     acks));
    if (ack_edge >= 0 && ack_edge - reg_fall_edge <= REG_ACT_EDGES)
      fail("write of CLASSES answered before the register reset took effect, so it was not waiting");
    if (ack_edge - reg_rise_edge > RELEASE_EDGES + ACK_CYCLES)
      fail($sformatf("write of CLASSES answered %0d ck_reg edges after rst_reg_n rose, over the answer bound",
                     ack_edge - reg_rise_edge));
    if (reg_ack !== 1'b1)
      fail("write of CLASSES across a register reset: reg_ack fell with the request raised");
    drop_request("write of CLASSES");
    reg_expect(ADDR_CLASSES, value, "CLASSES written once after a register reset");
    reg_write(ADDR_CLASSES, config_now[1]);
  endtask

  // run whole cases
  task automatic run_case(string name, bit use_b);
    $display("case %s, image %s", name, use_b ? "b" : "a");
    start_case(name, use_b);
    run_samples(sample_count, use_b, name);
    check_counters({"after case ", name});
  endtask

  task automatic test_classes();
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    run_case("classes3", 1'b0);
    run_case("classes1", 1'b0);
  endtask

  task automatic test_fullcluster();
    ready_mode = READY_ALWAYS;
    run_case("fullcluster", 1'b0);
    run_case("fullcluster", 1'b1);
    run_case("smalltrees", 1'b0);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    run_case("lanes", 1'b0);
  endtask

  task automatic test_forest();
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    gap_percent = 20;
    run_case("forest", 1'b0);
  endtask

  // run samples that end at the walk limit, then normal traffic
  task automatic test_loop();
    bit complete;
    int looping = 0;
    int bound;
    start_case(case_name == "" ? "loop" : case_name, 1'b0);
    for (int index = 0; index < sample_count; index++)
      if (expect_a[index][35])
        looping++;
    $display("loop: %0d of %0d samples end at the walk limit", looping, sample_count);
    if (looping == 0)
      fail("the loop case holds no walk_error result");
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    gap_percent = 5;
    bound = walk_bound_cycles(looping, sample_count);
    extend_watchdog(bound);
    send_samples(sample_count, 1'b0, complete);
    if (!complete)
      fail("loop: samples cut off");
    wait_results(bound);
    $display("loop: %0d results checked", results_seen);
    reg_expect(ADDR_ERRORS, ERR_WALK, "after the loop case");
    check_counters("after the loop case");
    expect_status(16'h0, "after the loop case");
    reg_write(ADDR_ERRORS, ERR_WALK);
    reg_expect(ADDR_ERRORS, 32'h0, "ERRORS.WALK cleared");

    // go on with a well-formed image
    ready_mode = READY_ALWAYS;
    gap_percent = 0;
    start_case("short", 1'b0);
    run_samples(16, 1'b0, "after the loop case");
    reg_expect(ADDR_ERRORS, 32'h0, "after normal traffic");
    check_counters("after normal traffic");
  endtask

  // send one sample of the case
  task automatic send_sample_at(int index, bit use_b);
    bit complete;
    next_sample = index;
    send_samples(1, use_b, complete);
    if (!complete)
      fail($sformatf("sample %0d cut off", index));
  endtask

  // note the edges of last beats and results
  task automatic start_timing();
    taken_edges.delete();
    result_edges.delete();
    timing_on = 1'b1;
  endtask

  // Walk every tree of each cluster for one sample of the case. Return the
  // most pair words that one cluster reads, and the clusters with a walk
  // longer than any walk that ends.
  task automatic walk_sample(bit use_b, int index, output int most, output logic [3:0] looping);
    int base = (index % sample_count) * 5;
    bit forest = use_b ? config_b[0][0] : config_a[0][0];
    int trees;
    int reads;
    int address;
    int steps;
    bit side;
    logic [63:0] word;
    logic [31:0] record;
    logic [7:0] value;
    most = 0;
    looping = 4'h0;
    for (int cluster = 0; cluster < 4; cluster++) begin
      trees = use_b ? config_b[2 + cluster] : config_a[2 + cluster];
      reads = 0;
      for (int tree = 0; tree < trees; tree++) begin
        address = tree >> 1;
        side = tree[0];
        steps = 0;
        forever begin
          word = use_b ? image_b[cluster * PAIR_WORDS + address] : image_a[cluster * PAIR_WORDS + address];
          record = side ? word[63:32] : word[31:0];
          reads++;
          steps++;
          if (record[31])
            break;
          if (steps > 2 * PAIR_WORDS) begin
            looping[cluster] = 1'b1;
            break;
          end
          value = sample_words[base + 1 + record[30:29]][8 * record[28:26] +: 8];
          if (value == 8'h80)
            side = record[17];
          else if (forest)
            side = !($signed(value) <= $signed(record[25:18]));
          else
            side = !($signed(value) < $signed(record[25:18]));
          address = record[16:7];
        end
      end
      if (reads > most)
        most = reads;
    end
  endtask

  // Park lanes 0 to lanes - 1 of the timed clusters. The blocking sample
  // loops in the fourth cluster alone and holds up the result path until
  // the walk limit ends it. Its vector and the next sample's fill the
  // result path's two vectors from each timed cluster, which is then left
  // without a result credit. Each lane takes two more samples, one whose
  // sums wait in its holding registers and one finished behind them, and a
  // parked lane reads nothing. The gaps let each sample finish before the
  // next arrives, so that it takes the lowest free lane.
  task automatic park_lanes(int lanes, int normal, int blocker, bit use_b);
    send_sample_at(blocker, use_b);
    core_wait(PARK_CYCLES);
    for (int sent = 0; sent < SUM_FIFO_VECTORS - 1 + 2 * lanes; sent++) begin
      send_sample_at(sent % normal, use_b);
      core_wait(PARK_CYCLES);
    end

    // let the results behind the blocking sample drain well before the timed one
    core_wait(8 * PARK_CYCLES);
  endtask

  // Time the looping sample alone in lane `lane` of the timed clusters, from
  // the edge that takes its last beat to the edge that takes its result.
  // The results held up behind the blocking sample leave at the top's own
  // pace, which the specification leaves open, so their largest gap is
  // returned as the result path's spacing.
  task automatic time_walk_limit(int lane, int timed, int blocker, bit use_b, output int taken, output int spacing);
    int bound = walk_bound_cycles(2, 2 * EXPECTED_LANES);
    int due;
    extend_watchdog(bound);
    ready_mode = READY_ALWAYS;
    if (lane > 0)
      park_lanes(lane, timed, blocker, use_b);
    start_timing();
    send_sample_at(timed, use_b);
    due = expected.size();
    wait_results(bound);
    timing_on = 1'b0;
    taken = (taken_edges.size() == 1 && result_edges.size() == due) ? result_edges[$] - taken_edges[0] : -1;
    spacing = 0;
    for (int index = 1; index + 1 < result_edges.size(); index++)
      if (result_edges[index] - result_edges[index - 1] > spacing)
        spacing = result_edges[index] - result_edges[index - 1];
    $display("timing: looping sample in lane %0d, image %s: result %0d cycles after its last beat", lane,
             use_b ? "b" : "a", taken);
    if (lane > 0)
      $display("timing: %0d results held up behind the blocking sample, at most %0d cycles apart",
               result_edges.size() - 1, spacing);
  endtask

  // four copies of one sample into an idle engine, from one cycle of the rotation
  task automatic run_share_round(bit use_b, int first, int phase, int delay, int spacing);
    bit complete;
    int reads;
    logic [3:0] looping;
    int start_spread;
    int spread_limit;
    int finish_limit;
    int spread_bound;
    int finish_bound;
    int first_beat;
    int first_result;
    walk_sample(use_b, first, reads, looping);
    ready_mode = READY_ALWAYS;
    while (core_edges % EXPECTED_LANES != phase)
      core_wait(1);
    start_timing();
    next_sample = first;
    send_samples(EXPECTED_LANES, use_b, complete);
    if (!complete)
      fail("timing: shared round cut off");
    wait_results(20000);
    timing_on = 1'b0;
    if (taken_edges.size() != EXPECTED_LANES || result_edges.size() != EXPECTED_LANES) begin
      fail($sformatf("timing: shared round timed %0d samples and %0d results", taken_edges.size(),
                     result_edges.size()));
      return;
    end

    // Arbitration bounds at the block's ports
    // The copies reach their lanes as fast as s_axis takes them, so the
    // spread P of their last beats there takes the place of the 12 cycles
    // that the specification gives the command bus. The lanes are then
    // released within P + 20 cycles of one another, and the last at most
    // R / 0.9 + 20 + P cycles after the first copy's beat 0 reaches its
    // cluster. A result leaves a fixed time after its lane's release, or the
    // result path's spacing after the result ahead of it, whichever is
    // later, and the first result finds the path empty. No result may
    // therefore leave after both the first result plus P + 20 and the result
    // ahead of it plus the spacing, nor after both the first copy's last
    // beat plus the top's delays and the finish bound and the result ahead
    // of it plus the spacing.
    first_beat = taken_edges[0];
    first_result = result_edges[0];
    start_spread = taken_edges[EXPECTED_LANES - 1] - first_beat;
    spread_limit = start_spread + TAIL_CYCLES;
    finish_limit = (reads * 100 + GRANT_PERCENT - 1) / GRANT_PERCENT + TAIL_CYCLES + start_spread;
    $display("timing: shared round, image %s, phase %0d, %0d reads a lane, copies taken over %0d cycles",
             use_b ? "b" : "a", phase, reads, start_spread);
    $display("timing: results %0d %0d %0d %0d cycles after the first copy's last beat", result_edges[0] - first_beat,
             result_edges[1] - first_beat, result_edges[2] - first_beat, result_edges[3] - first_beat);
    for (int index = 0; index < EXPECTED_LANES; index++) begin
      spread_bound = spread_limit;
      finish_bound = delay + finish_limit;
      if (index > 0 && result_edges[index - 1] - first_result + spacing > spread_bound)
        spread_bound = result_edges[index - 1] - first_result + spacing;
      if (index > 0 && result_edges[index - 1] - first_beat + spacing > finish_bound)
        finish_bound = result_edges[index - 1] - first_beat + spacing;
      if (result_edges[index] - first_result > spread_bound)
        fail($sformatf("timing: result %0d of a shared round %0d cycles after the first, limit %0d", index,
                       result_edges[index] - first_result, spread_bound));
      if (result_edges[index] - first_beat > finish_bound)
        fail($sformatf("timing: result %0d of a shared round %0d cycles after the first copy's last beat, limit %0d",
                       index, result_edges[index] - first_beat, finish_bound));
    end
    $display("timing: last result %0d cycles after the first (limit %0d), %0d after the first copy (limit %0d)",
             result_edges[EXPECTED_LANES - 1] - first_result, spread_bound,
             result_edges[EXPECTED_LANES - 1] - first_beat, finish_bound);
  endtask

  // check which clusters the limit case's samples loop in
  task automatic check_limit_samples(bit use_b, int timed, int blocker);
    int reads;
    logic [3:0] looping;
    logic [3:0] blocked;
    walk_sample(use_b, blocker, reads, blocked);
    walk_sample(use_b, timed, reads, looping);
    if ($countones(blocked) != 1 || (looping | blocked) !== 4'hF || (looping & blocked) !== 4'h0)
      fail($sformatf("timing: case %s, image %s: the last two samples loop in clusters %b and %b", loaded_case,
                     use_b ? "b" : "a", looping, blocked));
    for (int index = 0; index < timed; index++) begin
      walk_sample(use_b, index, reads, looping);
      if (looping !== 4'h0)
        fail($sformatf("timing: case %s, image %s: sample %0d loops", loaded_case, use_b ? "b" : "a", index));
    end
  endtask

  // Walk limit in every lane, then the arbitration bounds
  task automatic test_timing();
    int timed;
    int blocker;
    int spacing = 0;
    int drained;
    int delay;
    int loop_taken [EXPECTED_LANES];
    int leaf_taken [EXPECTED_LANES];
    gap_percent = 0;
    start_case(case_name == "" ? "limit" : case_name, 1'b0);

    // The last sample loops in one cluster, which blocks the result path,
    // and the one before it in the other three, which are timed.
    timed = sample_count - 2;
    blocker = sample_count - 1;
    if (timed < 1)
      fail($sformatf("timing: case %s has no sample that reaches leaves", loaded_case));
    check_limit_samples(1'b0, timed, blocker);

    // Every tree looping, then a leaf at tree 0's root
    // A lane counts the reads granted after the cycle in which it last
    // selected a leaf record (C3). With the leaf at tree 0's root, the leaf's
    // own read and the three granted behind it before its C3 go uncounted,
    // so the lane ends its walks NODE_LOOP_CYCLES reads later than with every
    // tree looping. A lane walking alone is granted one read a cycle, and
    // nothing else differs between the two runs, so the result leaves
    // exactly NODE_LOOP_CYCLES cycles later. Lanes are alike, so each run
    // takes the same time in every lane.
    for (int lane = 0; lane < EXPECTED_LANES; lane++) begin
      time_walk_limit(lane, timed, blocker, 1'b0, loop_taken[lane], drained);
      spacing = (drained > spacing) ? drained : spacing;
    end
    start_case(loaded_case, 1'b1);
    check_limit_samples(1'b1, timed, blocker);
    for (int lane = 0; lane < EXPECTED_LANES; lane++) begin
      time_walk_limit(lane, timed, blocker, 1'b1, leaf_taken[lane], drained);
      spacing = (drained > spacing) ? drained : spacing;
    end
    for (int lane = 0; lane < EXPECTED_LANES; lane++) begin
      $display("timing: lane %0d, a leaf at tree 0's root moved the result by %0d cycles (expected %0d)", lane,
               leaf_taken[lane] - loop_taken[lane], NODE_LOOP_CYCLES);
      if (leaf_taken[lane] - loop_taken[lane] != NODE_LOOP_CYCLES)
        fail($sformatf("timing: lane %0d, a leaf at tree 0's root moved the result by %0d cycles, expected %0d", lane,
                       leaf_taken[lane] - loop_taken[lane], NODE_LOOP_CYCLES));
      if (loop_taken[lane] != loop_taken[0])
        fail($sformatf("timing: the looping sample took %0d cycles in lane %0d and %0d in lane 0", loop_taken[lane],
                       lane, loop_taken[0]));
      if (loop_taken[lane] < WALK_LIMIT + SAMPLE_BEATS - 1 || leaf_taken[lane] < WALK_LIMIT + SAMPLE_BEATS - 1)
        fail($sformatf("timing: lane %0d ended looping samples after %0d and %0d cycles, under %0d reads", lane,
                       loop_taken[lane], leaf_taken[lane], WALK_LIMIT));
    end
    reg_expect(ADDR_ERRORS, ERR_WALK, "after the looping samples");
    reg_write(ADDR_ERRORS, ERR_WALK);
    check_counters("after the looping samples");

    // The top's delays from s_axis to a cluster and from a lane's release to
    // m_axis are not fixed by the specification. Alone in lane 0, where no
    // arbitration bound can bind, the looping sample's clusters need three
    // more beats after beat 0 and then WALK_LIMIT reads at one a cycle, so
    // the two delays together take at most the rest of its time.
    delay = loop_taken[0] - (WALK_LIMIT + SAMPLE_BEATS - 1);
    $display("timing: the top's delays take at most %0d cycles, and its results follow one another by at most %0d",
             delay, spacing);
    if (spacing == 0)
      fail("timing: no results were held up behind the blocking sample");

    // four shared rounds on each image, one in each cycle of the rotation
    start_case("share", 1'b0);
    for (int phase = 0; phase < EXPECTED_LANES; phase++)
      run_share_round(1'b0, EXPECTED_LANES * phase, phase, delay, spacing);
    start_case("share", 1'b1);
    for (int phase = 0; phase < EXPECTED_LANES; phase++)
      run_share_round(1'b1, EXPECTED_LANES * phase, phase, delay, spacing);
    reg_expect(ADDR_ERRORS, 32'h0, "after the shared rounds");
    check_counters("after the shared rounds");
    expect_status(16'h0, "after the shared rounds");
  endtask

  // read the settings and start the clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    void'($value$plusargs("reg_phase_ns=%f", reg_phase));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    core_drive = core_period * 0.25;
    reg_drive = reg_period * 0.2;
    $display("run %s: ck_core %0.3f ns, ck_reg %0.3f ns from %0.3f ns, seed %0d", test_name, core_period, reg_period,
             reg_phase, seed);

    // hold the inputs at rest and both resets asserted
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    for (int index = 0; index < 6; index++)
      config_now[index] = 32'h0;

    fork
      run_core_clock();
      run_reg_clock();
      drive_ready();
      serve_registers();
      serve_stream();
      begin
        watchdog_at = watchdog_us * 1000.0;
        while ($realtime < watchdog_at)
          #(watchdog_at - $realtime);
        $display("ERROR: watchdog expired at %0.1f us", $realtime / 1000.0);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    // release the resets off both clock grids
    #(reg_period * 3.0 + 0.731);
    rst_reg_n = 1'b1;
    #(core_period * 5.0 + 0.377);
    rst_core_n = 1'b1;
    core_wait(2);
    power_on();

    bench_ready = 1'b1;
    if (!(test_name inside {"workload", "backpressure", "reload", "registers", "reset_core", "reset_reg", "packets",
                            "classes", "fullcluster", "forest", "loop", "timing"})) begin
      fail({"unknown test ", test_name});
      finish_run();
    end
  end

  // One process for each run keeps the simulator's code for each one apart.
  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reload") begin
      test_reload();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_reg") begin
      test_reset_reg();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "packets") begin
      test_packets();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "classes") begin
      test_classes();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "fullcluster") begin
      test_fullcluster();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "forest") begin
      test_forest();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "loop") begin
      test_loop();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "timing") begin
      test_timing();
      finish_run();
    end
  end

endmodule
