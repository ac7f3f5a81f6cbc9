// Reset timing unit test

`timescale 1ps / 1ps

module top_reset_seq_tb;
  import tte_pkg::*;

  localparam int CORE_PERIOD = 1250;
  localparam int REG_PERIOD = 10000;
  localparam int WATCHDOG_PS = 20_000_000;

  logic ck_core = 1'b0;
  logic ck_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic scan_mode = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:2] reg_addr = '0;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic reg_err;
  logic [2:0] scan_out;

  int failures = 0;
  int core_edges = 0;
  int reg_edges = 0;
  time core_edge_time = 0;
  time reg_edge_time = 0;
  bit watching = 1'b0;
  int cluster_cycles;
  int top_cycles;

  // edges at which each watched net last changed
  int core_net_fall;
  int core_net_rise;
  int reg_net_fall;
  int reg_net_rise;
  int cluster_reset_rise;
  int top_reset_rise;
  int tready_fall;
  int ack_fall;

  always #(CORE_PERIOD / 2) ck_core = ~ck_core;
  always #(REG_PERIOD / 2) ck_reg = ~ck_reg;

  lazulite_tte u_dut (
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
    .m_axis_tready(1'b1),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(32'd0),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(3'b000),
    .scan_out(scan_out)
  );

  // number the edges of both clocks
  always @(posedge ck_core) begin
    core_edges++;
    core_edge_time = $time;
  end

  always @(posedge ck_reg) begin
    reg_edges++;
    reg_edge_time = $time;
  end

  initial begin
    #(WATCHDOG_PS);
    $error("top_reset_seq: FAIL, watchdog after %0d ps", WATCHDOG_PS);
    $finish;
  end

  // Every domain reset net and every output may change only at an edge of
  // its own clock.
  function automatic void at_edge(string name, time edge_time);
    if (watching && $time != edge_time) begin
      failures++;
      $error("%s changed at %0t ps, between clock edges (last edge at %0t ps)", name, $time, edge_time);
    end
  endfunction

  always @(u_dut.core_rst_n) begin
    at_edge("core domain reset", core_edge_time);
    if (u_dut.core_rst_n === 1'b0)
      core_net_fall = core_edges;
    else
      core_net_rise = core_edges;
  end

  always @(u_dut.reg_rst_n) begin
    at_edge("register front end reset", reg_edge_time);
    if (u_dut.reg_rst_n === 1'b0)
      reg_net_fall = reg_edges;
    else
      reg_net_rise = reg_edges;
  end

  always @(u_dut.cluster_reset) begin
    at_edge("cluster reset", core_edge_time);
    if (u_dut.cluster_reset === 1'b1)
      cluster_reset_rise = core_edges;
  end

  always @(u_dut.top_reset) begin
    at_edge("top reset", core_edge_time);
    if (u_dut.top_reset === 1'b1)
      top_reset_rise = core_edges;
  end

  always @(s_axis_tready) begin
    at_edge("s_axis_tready", core_edge_time);
    if (s_axis_tready === 1'b0)
      tready_fall = core_edges;
  end

  always @(m_axis_tvalid)
    at_edge("m_axis_tvalid", core_edge_time);

  always @(reg_ack) begin
    at_edge("reg_ack", reg_edge_time);
    if (reg_ack === 1'b0)
      ack_fall = reg_edges;
  end

  always @(reg_rdata or reg_err)
    at_edge("reg_rdata or reg_err", reg_edge_time);

  function automatic void expect_edge(string name, int got, int want);
    if (got != want) begin
      failures++;
      $error("%s at edge %0d after the pin, expected edge %0d", name, got, want);
    end
  endfunction

  // Measure the cycles that each reset is held and check the gap between
  // their releases.
  task automatic measure(string name);
    cluster_cycles = 0;
    top_cycles = 0;
    while (u_dut.cluster_reset !== 1'b1)
      @(posedge ck_core);
    while (u_dut.top_reset !== 1'b0 || u_dut.cluster_reset !== 1'b0) begin
      @(posedge ck_core);
      cluster_cycles += int'(u_dut.cluster_reset === 1'b1);
      top_cycles += int'(u_dut.top_reset === 1'b1);
    end
    if (cluster_cycles < RESET_STRETCH || top_cycles != cluster_cycles + TOP_RELEASE_DELAY) begin
      failures++;
      $error("%s: clusters held %0d cycles, top %0d", name, cluster_cycles, top_cycles);
    end else begin
      $display("top_reset_seq: %s passed, clusters held %0d cycles, top %0d", name, cluster_cycles, top_cycles);
    end
  endtask

  task automatic wait_ready();
    int cycles = 0;
    while (s_axis_tready !== 1'b1 && cycles < 100) begin
      @(posedge ck_core);
      cycles++;
    end
    if (s_axis_tready !== 1'b1) begin
      failures++;
      $error("s_axis_tready still 0 %0d cycles after the sequence", cycles);
    end
  endtask

  // Drop the core reset pin at an offset after an edge, raise it again at
  // another, and check the edges at which the domain reset and the outputs
  // move.
  task automatic core_pulse(int fall_offset, int rise_offset, int held_cycles);
    int fall_base;
    int rise_base;
    @(posedge ck_core);
    #(fall_offset);
    rst_core_n = 1'b0;
    fall_base = core_edges;
    repeat (held_cycles) @(posedge ck_core);
    #(rise_offset);
    rst_core_n = 1'b1;
    rise_base = core_edges;
    repeat (6) @(posedge ck_core);
    expect_edge($sformatf("core reset (fall at +%0d ps) asserted", fall_offset), core_net_fall - fall_base, 2);
    expect_edge($sformatf("core reset (fall at +%0d ps) took effect in the sequencer", fall_offset), cluster_reset_rise - fall_base, 3);
    expect_edge($sformatf("top reset (fall at +%0d ps)", fall_offset), top_reset_rise - fall_base, 3);
    expect_edge($sformatf("s_axis_tready (fall at +%0d ps) low", fall_offset), tready_fall - fall_base, 2);
    expect_edge($sformatf("core reset (rise at +%0d ps) released", rise_offset), core_net_rise - rise_base, 4);
    while (u_dut.top_reset !== 1'b0)
      @(posedge ck_core);
    wait_ready();
  endtask

  // The same for the register port reset, with an answered ID read held
  // raised so that reg_ack shows when the front end's reset acts.
  task automatic reg_pulse(int fall_offset, int rise_offset, int held_cycles);
    int fall_base;
    int rise_base;
    @(negedge ck_reg);
    reg_addr = REG_ID[11:2];
    reg_req = 1'b1;
    while (reg_ack !== 1'b1)
      @(posedge ck_reg);
    @(posedge ck_reg);
    #(fall_offset);
    rst_reg_n = 1'b0;
    fall_base = reg_edges;
    repeat (held_cycles) @(posedge ck_reg);
    #(rise_offset);
    rst_reg_n = 1'b1;
    rise_base = reg_edges;
    repeat (6) @(posedge ck_reg);
    expect_edge($sformatf("register reset (fall at +%0d ps) asserted", fall_offset), reg_net_fall - fall_base, 2);
    expect_edge($sformatf("reg_ack (fall at +%0d ps) low", fall_offset), ack_fall - fall_base, 3);
    expect_edge($sformatf("register reset (rise at +%0d ps) released", rise_offset), reg_net_rise - rise_base, 4);

    // leave the answered request unserved while it stays raised
    while (reg_ack !== 1'b1 && reg_edges - rise_base < 30)
      @(posedge ck_reg);
    if (reg_ack !== 1'b0) begin
      failures++;
      $error("ID read answered before the register reset was served again after it");
    end
    @(negedge ck_reg);
    reg_req = 1'b0;
    repeat (2) @(posedge ck_reg);

    // serve the next request
    @(negedge ck_reg);
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && reg_edges - rise_base < 60)
      @(posedge ck_reg);
    if (reg_ack !== 1'b1 || reg_rdata !== {ID_PREFIX, 8'(LANES)}) begin
      failures++;
      $error("ID read after the register reset gave ack %b data %h", reg_ack, reg_rdata);
    end
    @(negedge ck_reg);
    reg_req = 1'b0;
    while (reg_ack !== 1'b0)
      @(posedge ck_reg);
  endtask

  initial begin
    // power-up reset of both domains
    fork
      measure("power-up reset");
      begin
        #20000;
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
      end
    join
    wait_ready();
    repeat (4) @(posedge ck_reg);
    watching = 1'b1;

    // sweep the core pin across a core period, down to 100 ps before an edge
    for (int offset = 50; offset < CORE_PERIOD; offset += 100) begin
      core_pulse(offset, offset, 3);
      if (u_dut.reg_rst_n !== 1'b1) begin
        failures++;
        $error("core reset reached the register port");
      end
    end
    $display("top_reset_seq: core pin sweep done");

    // sweep the register pin across a register period
    for (int offset = 100; offset < REG_PERIOD; offset += 700)
      reg_pulse(offset, offset, 2);
    $display("top_reset_seq: register pin sweep done");
    watching = 1'b0;

    // pulse shorter than a cycle, between two edges
    @(posedge ck_core);
    fork
      measure("short pulse");
      begin
        #200;
        rst_core_n = 1'b0;
        #300;
        rst_core_n = 1'b1;
      end
    join
    repeat (10) @(posedge ck_core);

    // one full cycle
    @(posedge ck_core);
    fork
      measure("one-cycle pulse");
      begin
        #100;
        rst_core_n = 1'b0;
        #1250;
        rst_core_n = 1'b1;
      end
    join
    repeat (10) @(posedge ck_core);

    // a long reset
    fork
      measure("long reset");
      begin
        #100;
        rst_core_n = 1'b0;
        #100000;
        rst_core_n = 1'b1;
      end
    join

    // a reset that falls again during the sequence
    fork
      measure("reset during the sequence");
      begin
        #100;
        rst_core_n = 1'b0;
        #2000;
        rst_core_n = 1'b1;
        #12000;
        rst_core_n = 1'b0;
        #700;
        rst_core_n = 1'b1;
      end
    join
    if (cluster_cycles < 25) begin
      failures++;
      $error("the second reset did not restart the sequence");
    end

    // scan mode holds the synchronizer released
    repeat (10) @(posedge ck_core);
    scan_mode = 1'b1;
    rst_core_n = 1'b0;
    repeat (5) @(posedge ck_core);
    if (u_dut.core_rst_n !== 1'b1 || u_dut.top_reset !== 1'b0) begin
      failures++;
      $error("scan mode let the reset through");
    end else begin
      $display("top_reset_seq: scan mode bypass passed");
    end
    rst_core_n = 1'b1;
    scan_mode = 1'b0;

    if (failures == 0)
      $display("top_reset_seq: PASS");
    else
      $error("top_reset_seq: FAIL, %0d failures", failures);
    $finish;
  end

endmodule
