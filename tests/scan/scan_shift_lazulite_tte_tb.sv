// Top scan shift bench

`timescale 1ns / 1ps

module scan_shift_lazulite_tte_tb;

  localparam int CHAINS = 3;

  logic ck_core = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] word;
  string pattern_file;
  string observed_file;
  int pattern;
  int observed;
  int cycles = 0;

  // Both domains shift on one 10 ns clock
  always #5 ck_core = ~ck_core;

  lazulite_tte dut (
    .ck_core(ck_core),
    .ck_reg(ck_core),
    .rst_core_n(1'b1),
    .rst_reg_n(1'b1),
    .s_axis_tdata('0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tlast(),
    .m_axis_tready(1'b0),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_rdata(),
    .reg_ack(),
    .reg_err(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("observed=%s", observed_file))
      $fatal(1, "scan shift bench: +pattern= and +observed= are required");
    pattern = $fopen(pattern_file, "r");
    observed = $fopen(observed_file, "w");
    if (pattern == 0 || observed == 0)
      $fatal(1, "scan shift bench: cannot open %s or %s", pattern_file, observed_file);

    // Record the outputs after each shift, then apply the next input bits
    while ($fscanf(pattern, "%b\n", word) == 1) begin
      $fwrite(observed, "%b\n", scan_out);
      scan_in = word;
      @(negedge ck_core);
      cycles++;
      if (cycles % 5000 == 0)
        $display("scan shift bench: %0d shifts", cycles);
    end
    $fwrite(observed, "%b\n", scan_out);
    $fclose(observed);
    $display("scan shift bench: %0d shifts", cycles);
    $finish;
  end

endmodule
