// Cluster scan shift bench

`timescale 1ns / 1ps

module scan_shift_tte_cluster_tb;

  localparam int CHAINS = 2;

  logic ck_core = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] word;
  string pattern_file;
  string observed_file;
  int pattern;
  int observed;
  int cycles = 0;

  always #5 ck_core = ~ck_core;

  tte_cluster dut (
    .ck_core(ck_core),
    .rst(1'b0),
    .cmd_valid(1'b0),
    .cmd_op(2'b00),
    .cmd_addr('0),
    .cmd_data('0),
    .cfg_trees('0),
    .cfg_forest(1'b0),
    .credit_valid(),
    .res_valid(),
    .res_sum(),
    .res_credit(1'b0),
    .scan_en(1'b1),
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
    end
    $fwrite(observed, "%b\n", scan_out);
    $fclose(observed);
    $display("scan shift bench: %0d shifts", cycles);
    $finish;
  end

endmodule
