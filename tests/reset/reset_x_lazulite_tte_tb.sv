// Top reset X bench

`timescale 1ns / 1ps

module reset_x_lazulite_tte_tb;

  localparam real CORE_HALF_NS = 0.625;
  localparam real REG_HALF_NS = 5.0;
  localparam int RESET_REG_CYCLES = 8;
  localparam int RUN_REG_CYCLES = 300;

  // Start checking four ck_reg cycles after the pins fall, well after the
  // synchronizers and the stretch counter have passed the reset on, so that
  // outputs are checked in reset as well as after it.
  localparam int CHECK_FROM_REG_CYCLES = 4;

  localparam logic [11:0] ADDRESSES [14] = '{
    12'h000, 12'h004, 12'h100, 12'h104, 12'h110, 12'h114, 12'h118,
    12'h11C, 12'h120, 12'h124, 12'h130, 12'h134, 12'h138, 12'h200
  };

  logic ck_core = 1'b0;
  logic ck_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic reg_req = 1'b0;
  logic [11:2] reg_addr = '0;

  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic reg_err;
  logic [2:0] scan_out;

  logic checking = 1'b0;
  int core_cycles = 0;
  int unknown = 0;
  logic [31:0] rdata_known = '1;
  int valid_beats = 0;
  int acks = 0;
  int reads = 0;
  string reported [string];

  always #(CORE_HALF_NS) ck_core = ~ck_core;

  // Offset ck_reg so that no edge of it meets an edge of ck_core
  initial begin
    #0.3;
    forever #(REG_HALF_NS) ck_reg = ~ck_reg;
  end

  lazulite_tte dut (
    .ck_core(ck_core),
    .ck_reg(ck_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .s_axis_tdata('0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .reg_req(reg_req),
    .reg_we(1'b0),
    .reg_addr(reg_addr),
    .reg_wdata('0),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(3'b000),
    .scan_out(scan_out)
  );

  // Report the first unknown sample of each output
  function automatic void expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (!reported.exists(name)) begin
        reported[name] = name;
        $display("reset bench: FAIL %s unknown (%0b) at %.3f ns", name, value, $realtime);
      end
    end
  endfunction

  // Check the outputs in the middle of every ck_core cycle
  always @(negedge ck_core) begin
    if (checking) begin
      core_cycles++;
      expect_known("s_axis_tready", s_axis_tready);
      expect_known("m_axis_tvalid", m_axis_tvalid);
      expect_known("m_axis_tlast", m_axis_tlast);
      expect_known("reg_ack", reg_ack);
      expect_known("reg_err", reg_err);
      for (int chain = 0; chain < 3; chain++)
        expect_known($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      if (m_axis_tvalid === 1'b1) begin
        valid_beats++;
        expect_known("m_axis_tdata", m_axis_tdata);
      end
      if (reg_ack === 1'b1) begin
        acks++;
        expect_known("reg_rdata", reg_rdata & rdata_known);
      end
    end
  end

  // Read one register in a four-phase handshake
  task automatic read_register(logic [11:0] address);
    int wait_cycles = 0;
    // Leave out the incomplete flags of STATUS, which keep their value over a
    // reset and are unknown after power-up until each cluster takes an image.
    rdata_known = (address == 12'h120) ? 32'hFFF0_FFFF : '1;
    @(posedge ck_reg);
    reg_addr <= address[11:2];
    reg_req <= 1'b1;
    while (reg_ack !== 1'b1 && wait_cycles < 64) begin
      @(posedge ck_reg);
      wait_cycles++;
    end
    if (reg_ack !== 1'b1)
      $display("reset bench: FAIL no reg_ack for address 0x%03h", address);
    else
      reads++;
    reg_req <= 1'b0;
    wait_cycles = 0;
    while (reg_ack !== 1'b0 && wait_cycles < 64) begin
      @(posedge ck_reg);
      wait_cycles++;
    end
  endtask

  initial begin
    $display("reset bench: resets held for %0d ck_reg cycles", RESET_REG_CYCLES);
    repeat (CHECK_FROM_REG_CYCLES) @(negedge ck_reg);
    checking = 1'b1;
    repeat (RESET_REG_CYCLES - CHECK_FROM_REG_CYCLES) @(negedge ck_reg);

    // Release both resets between edges
    #1.1;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    $display("reset bench: resets released at %.3f ns", $realtime);

    // Wait for the core to leave reset, then read every register
    repeat (40) @(posedge ck_reg);
    foreach (ADDRESSES[index])
      read_register(ADDRESSES[index]);
    $display("reset bench: %0d registers read", reads);

    repeat (RUN_REG_CYCLES - 40 - 3 * $size(ADDRESSES)) @(posedge ck_reg);
    $display("reset bench: checked %0d ck_core cycles, %0d unknown samples, %0d reads, %0d acknowledge cycles, %0d valid beats",
             core_cycles, unknown, reads, acks, valid_beats);
    $finish;
  end

endmodule
