// Register crossing unit test

`timescale 1ps / 1ps

module top_reg_crossing_tb;
  import tte_pkg::*;

  logic ck_core = 1'b0;
  logic ck_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:2] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic reg_err;

  logic core_rst_n;
  logic reg_rst_n;
  logic cluster_reset;
  logic top_reset;
  logic core_request;
  logic request_we;
  logic [11:2] request_addr;
  logic [31:0] request_wdata;
  logic core_ack;
  logic [31:0] core_rdata;
  logic core_err;
  logic [7:0] samples_in_engine = '0;
  logic [3:0] image_incomplete = '0;
  logic error_image = 1'b0;
  logic error_walk = 1'b0;
  logic cfg_forest;
  logic [3:0] cfg_classes;
  logic [3:0][11:0] cfg_trees;

  int failures = 0;
  int seed = 1;
  logic [31:0] rdata;
  logic err;
  bit completed;

  // the directed reset cases watch for a write served after the reset
  bit watch_writes = 1'b0;
  bit core_reset_seen = 1'b0;
  time ack_caught;
  time request_rise;

  // ck_reg is eight ck_core periods, so every access of the directed cases
  // meets the same phase of both clocks.
  always #625 ck_core = ~ck_core;
  always #5000 ck_reg = ~ck_reg;

  tte_reset_sync u_core_reset_sync (
    .clk(ck_core),
    .rst_n_async(rst_core_n),
    .scan_mode(1'b0),
    .rst_n(core_rst_n)
  );

  tte_reset_sync u_reg_reset_sync (
    .clk(ck_reg),
    .rst_n_async(rst_reg_n),
    .scan_mode(1'b0),
    .rst_n(reg_rst_n)
  );

  tte_reset_seq u_reset_seq (
    .ck_core(ck_core),
    .rst_n_sync(core_rst_n),
    .cluster_reset(cluster_reset),
    .top_reset(top_reset)
  );

  tte_reg_front u_front (
    .ck_reg(ck_reg),
    .rst(~reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .core_request(core_request),
    .request_we(request_we),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .core_err(core_err),
    .core_in_reset(top_reset)
  );

  tte_reg_core u_core (
    .ck_core(ck_core),
    .rst(top_reset),
    .core_request(core_request),
    .request_we(request_we),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .core_err(core_err),
    .samples_in_engine(samples_in_engine),
    .node_busy(1'b0),
    .image_incomplete(image_incomplete),
    .results_waiting(1'b0),
    .sample_commit(1'b0),
    .result_sent(1'b0),
    .packet_dropped(1'b0),
    .error_marker(1'b0),
    .error_length(1'b0),
    .error_range(1'b0),
    .error_image(error_image),
    .error_walk(error_walk),
    .cfg_forest(cfg_forest),
    .cfg_classes(cfg_classes),
    .cfg_trees(cfg_trees)
  );

  always @(posedge ck_core) begin
    if (top_reset === 1'b1)
      core_reset_seen = 1'b1;
    if (watch_writes && core_reset_seen && top_reset === 1'b0 && u_core.serve && u_core.we) begin
      failures++;
      $error("a write was served after the core reset, at %0t ps", $time);
    end
  end

  always @(posedge reg_req)
    request_rise = $time;

  always @(posedge u_front.u_ack_sync.meta)
    ack_caught = $time;

  // Run one four-phase access. The answer must come within 16 cycles.
  task automatic access(logic we, logic [11:0] address, logic [31:0] wdata);
    int cycles;
    @(negedge ck_reg);
    reg_we <= we;
    reg_addr <= address[11:2];
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    cycles = 0;
    completed = 1'b0;
    do begin
      @(posedge ck_reg);
      cycles++;
    end while (!reg_ack && cycles < 40);
    if (!reg_ack) begin
      failures++;
      $error("no answer to %s of %h", we ? "write" : "read", address);
      reg_req <= 1'b0;
      return;
    end
    if (cycles > 16) begin
      failures++;
      $error("answer to %h after %0d cycles", address, cycles);
    end
    completed = 1'b1;
    rdata = reg_rdata;
    err = reg_err;
    reg_req <= 1'b0;
    do
      @(posedge ck_reg);
    while (reg_ack);
  endtask

  task automatic expect_read(string name, logic [11:0] address, logic [31:0] value, logic error);
    access(1'b0, address, 32'd0);
    if (rdata !== value || err !== error) begin
      failures++;
      $error("%s: read %h gave %h err %b, not %h err %b", name, address, rdata, err, value, error);
    end
  endtask

  task automatic expect_write(string name, logic [11:0] address, logic [31:0] value, logic error);
    access(1'b1, address, value);
    if (rdata !== 32'd0 || err !== error) begin
      failures++;
      $error("%s: write %h gave %h err %b, not err %b", name, address, rdata, err, error);
    end
  endtask

  task automatic wait_core_released();
    do
      @(posedge ck_core);
    while (top_reset);
  endtask

  task automatic wait_reset_status_clear();
    do
      access(1'b0, REG_RESET_STATUS, 32'd0);
    while (rdata[0] || err);
  endtask

  // pulse the core reset pin at a time after the request's rise
  task automatic core_reset_after_request(time delay, time width);
    @(posedge reg_req);
    #(delay);
    rst_core_n = 1'b0;
    #(width);
    rst_core_n = 1'b1;
  endtask

  // Read cut by a core reset. The answer must be the value held before the
  // reset, or reg_err with 0, and never anything else.
  task automatic read_under_reset(time delay, output bit answered);
    expect_write("classes before the cut read", REG_CLASSES, 32'd5, 1'b0);
    core_reset_seen = 1'b0;
    fork
      access(1'b0, REG_CLASSES, 32'd0);
      core_reset_after_request(delay, 1250);
    join
    answered = !err;
    if (!completed) begin
      failures++;
      $error("read with the reset %0t ps after the request: no answer", delay);
    end else if (!((rdata === 32'd5 && err === 1'b0) || (rdata === 32'd0 && err === 1'b1))) begin
      failures++;
      $error("read with the reset %0t ps after the request gave %h err %b, not 5 or reg_err",
             delay, rdata, err);
    end
    wait_core_released();
    wait_reset_status_clear();
    expect_read("classes after the cut read", REG_CLASSES, 32'd8, 1'b0);
  endtask

  // Write cut by a core reset. Whatever the answer, the register must hold
  // its reset value afterwards, and no write may be served after the reset.
  task automatic write_under_reset(time delay, output bit answered);
    core_reset_seen = 1'b0;
    watch_writes = 1'b1;
    fork
      access(1'b1, REG_TREES0, 32'd77);
      core_reset_after_request(delay, 1250);
    join
    answered = !err;
    if (!completed) begin
      failures++;
      $error("write with the reset %0t ps after the request: no answer", delay);
    end else if (rdata !== 32'd0) begin
      failures++;
      $error("write with the reset %0t ps after the request gave read data %h", delay, rdata);
    end
    wait_core_released();
    wait_reset_status_clear();
    repeat (4) @(posedge ck_reg);
    watch_writes = 1'b0;
    access(1'b0, REG_TREES0, 32'd0);
    if (rdata !== 32'd1 || err !== 1'b0) begin
      failures++;
      $error("write with the reset %0t ps after the request (answer err %b): trees0 reads %h err %b after the reset, not its reset value 1",
             delay, !answered, rdata, err);
    end
  endtask

  // Sweep the reset in 100 ps steps, for the read over two ck_reg periods
  // around the edge where the front end's first flop catches the
  // acknowledge, and for the write over three from the request's rise, so
  // that the write's sweep passes the acknowledge too.
  task automatic directed_reset_cases();
    time catch_delay;
    int values;
    int errors_seen;
    bit answered;

    // find where the acknowledge is caught, with no reset
    expect_write("classes for timing", REG_CLASSES, 32'd5, 1'b0);
    access(1'b0, REG_CLASSES, 32'd0);
    catch_delay = ack_caught - request_rise;
    $display("top_reg_crossing: acknowledge caught %0t ps after the request", catch_delay);

    values = 0;
    errors_seen = 0;
    for (int offset = -10000; offset <= 10000; offset += 100) begin
      read_under_reset(time'(longint'(catch_delay) + offset), answered);
      values += int'(answered);
      errors_seen += int'(!answered);
    end
    $display("top_reg_crossing: cut reads, %0d gave the value read and %0d reg_err", values, errors_seen);
    if (values == 0 || errors_seen == 0) begin
      failures++;
      $error("cut reads did not reach both outcomes");
    end

    values = 0;
    errors_seen = 0;
    for (time delay = 0; delay <= 30000; delay += 100) begin
      write_under_reset(delay, answered);
      values += int'(answered);
      errors_seen += int'(!answered);
    end
    $display("top_reg_crossing: cut writes, %0d answered and %0d reg_err", values, errors_seen);
    if (values == 0 || errors_seen == 0) begin
      failures++;
      $error("cut writes did not reach both outcomes");
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    repeat (4) @(posedge ck_reg);
    rst_core_n <= 1'b1;
    rst_reg_n <= 1'b1;
    wait_core_released();
    repeat (2) @(posedge ck_reg);

    // plain accesses
    expect_read("ID", REG_ID, {ID_PREFIX, 8'(LANES)}, 1'b0);
    expect_read("reset status", REG_RESET_STATUS, 32'd0, 1'b0);
    expect_read("classes at reset", REG_CLASSES, 32'd8, 1'b0);
    expect_read("trees at reset", REG_TREES3, 32'd1, 1'b0);
    expect_write("classes", REG_CLASSES, 32'd3, 1'b0);
    expect_read("classes", REG_CLASSES, 32'd3, 1'b0);
    expect_write("classes 0", REG_CLASSES, 32'd0, 1'b1);
    expect_write("classes 9", REG_CLASSES, 32'd9, 1'b1);
    expect_write("classes with a high bit", REG_CLASSES, 32'h0001_0002, 1'b1);
    expect_read("classes kept", REG_CLASSES, 32'd3, 1'b0);
    expect_write("trees 2048", REG_TREES2, 32'd2048, 1'b0);
    expect_write("trees 2049", REG_TREES2, 32'd2049, 1'b1);
    expect_write("trees 0", REG_TREES1, 32'd0, 1'b1);
    expect_read("trees kept", REG_TREES2, 32'd2048, 1'b0);
    expect_write("mode", REG_MODE, 32'd1, 1'b0);
    expect_read("mode", REG_MODE, 32'd1, 1'b0);
    expect_write("status", REG_STATUS, 32'd1, 1'b1);
    expect_write("samples", REG_SAMPLES, 32'd1, 1'b1);
    expect_write("ID", REG_ID, 32'd1, 1'b1);
    expect_write("reset status", REG_RESET_STATUS, 32'd1, 1'b1);
    expect_read("unknown address", 12'h200, 32'd0, 1'b1);
    expect_write("errors", REG_ERRORS, 32'd7, 1'b0);
    if (cfg_classes !== 4'd3 || cfg_trees[2] !== 12'd2048 || cfg_forest !== 1'b1) begin
      failures++;
      $error("configuration outputs %h %h %b", cfg_classes, cfg_trees[2], cfg_forest);
    end
    $display("top_reg_crossing: plain accesses done");

    // configuration writes while busy
    samples_in_engine <= 8'd5;
    expect_write("mode while busy", REG_MODE, 32'd0, 1'b1);
    expect_write("trees while busy", REG_TREES0, 32'd4, 1'b1);
    expect_write("errors while busy", REG_ERRORS, 32'd1, 1'b0);
    expect_read("status while busy", REG_STATUS, 32'h0000_0501, 1'b0);
    image_incomplete <= 4'b1010;
    expect_read("status with incomplete images", REG_STATUS, 32'h000A_0501, 1'b0);
    image_incomplete <= 4'b0000;
    expect_read("mode kept", REG_MODE, 32'd1, 1'b0);
    samples_in_engine <= 8'd0;
    $display("top_reg_crossing: busy checks done");

    // image and walk error flags
    @(posedge ck_core);
    error_image <= 1'b1;
    @(posedge ck_core);
    error_image <= 1'b0;
    expect_read("image error", REG_ERRORS, 32'h0000_0008, 1'b0);
    @(posedge ck_core);
    error_walk <= 1'b1;
    @(posedge ck_core);
    error_walk <= 1'b0;
    expect_read("walk error", REG_ERRORS, 32'h0000_0018, 1'b0);
    expect_write("clear the image error", REG_ERRORS, 32'h0000_0008, 1'b0);
    expect_read("walk error kept", REG_ERRORS, 32'h0000_0010, 1'b0);
    expect_write("clear the walk error", REG_ERRORS, 32'hFFFF_FFFF, 1'b0);
    expect_read("errors cleared", REG_ERRORS, 32'h0000_0000, 1'b0);
    $display("top_reg_crossing: error flags done");

    // core reset alone
    @(posedge ck_reg);
    rst_core_n <= 1'b0;
    repeat (3) @(posedge ck_reg);
    expect_read("classes in core reset", REG_CLASSES, 32'd0, 1'b1);
    expect_write("classes in core reset", REG_CLASSES, 32'd5, 1'b1);
    expect_read("reset status in core reset", REG_RESET_STATUS, 32'd1, 1'b0);
    expect_read("ID in core reset", REG_ID, {ID_PREFIX, 8'(LANES)}, 1'b0);
    rst_core_n <= 1'b1;

    // The port learns that the core reset has ended when RESET_STATUS reads
    // 0. The access raised in the next cycle must pass.
    do
      access(1'b0, REG_RESET_STATUS, 32'd0);
    while (rdata[0]);
    expect_read("classes right after core reset", REG_CLASSES, 32'd8, 1'b0);
    expect_write("classes right after core reset", REG_CLASSES, 32'd6, 1'b0);
    expect_read("classes after core reset", REG_CLASSES, 32'd6, 1'b0);
    $display("top_reg_crossing: core reset done");

    // one-cycle core reset pulse under a waiting access
    fork
      access(1'b1, REG_CLASSES, 32'd2);
      begin
        @(posedge core_request);
        #300;
        rst_core_n <= 1'b0;
        #700;
        rst_core_n <= 1'b1;
      end
    join
    if (!err) begin
      failures++;
      $error("access cut by a core reset pulse passed");
    end
    wait_core_released();
    expect_read("classes after a reset pulse", REG_CLASSES, 32'd8, 1'b0);
    $display("top_reg_crossing: core reset pulse done");

    directed_reset_cases();
    $display("top_reg_crossing: directed core reset cases done");

    // register reset alone, under a waiting write that stays raised
    reg_we <= 1'b1;
    reg_addr <= REG_TREES1[11:2];
    reg_wdata <= 32'd77;
    reg_req <= 1'b1;
    @(posedge core_request);
    #2000;
    rst_reg_n <= 1'b0;
    repeat (3) @(posedge ck_reg);
    if (reg_ack) begin
      failures++;
      $error("ack during register reset");
    end
    rst_reg_n <= 1'b1;
    do
      @(posedge ck_reg);
    while (!reg_ack);
    if (reg_err) begin
      failures++;
      $error("write served after a register reset failed");
    end
    reg_req <= 1'b0;
    do
      @(posedge ck_reg);
    while (reg_ack);
    expect_read("trees after register reset", REG_TREES1, 32'd77, 1'b0);
    $display("top_reg_crossing: register reset done");

    // an access raised in the first cycle after a register reset
    @(posedge ck_reg);
    rst_reg_n <= 1'b0;
    repeat (2) @(posedge ck_reg);
    rst_reg_n <= 1'b1;
    do
      @(posedge ck_reg);
    while (!reg_rst_n);
    expect_read("first access after register reset", REG_TREES1, 32'd77, 1'b0);
    $display("top_reg_crossing: first access after register reset done");

    // random resets of either domain between and under accesses
    for (int round = 0; round < 200; round++) begin
      logic [31:0] value;
      int pick;
      value = 32'($urandom_range(1, 2048));
      pick = $urandom_range(0, 9);
      fork
        access(1'b1, REG_TREES0, value);
        begin
          #($urandom_range(0, 60000));
          if (pick == 0) begin
            rst_core_n <= 1'b0;
            #($urandom_range(100, 30000));
            rst_core_n <= 1'b1;
          end else if (pick == 1) begin
            rst_reg_n <= 1'b0;
            #($urandom_range(100, 30000));
            rst_reg_n <= 1'b1;
          end
        end
      join
      if (!completed) begin
        reg_req <= 1'b0;
        do
          @(posedge ck_reg);
        while (!reg_rst_n || reg_ack);
      end
      wait_core_released();
      @(posedge ck_reg);
      access(1'b1, REG_TREES0, value);
      if (err) begin
        failures++;
        $error("round %0d: write after the resets failed", round);
      end
      expect_read("trees after random resets", REG_TREES0, value, 1'b0);
    end
    $display("top_reg_crossing: random resets done");

    if (failures == 0)
      $display("top_reg_crossing: PASS");
    else
      $error("top_reg_crossing: FAIL, %0d failures", failures);
    $finish;
  end

endmodule
