// Cluster reset X bench

`timescale 1ns / 1ps

module reset_x_tte_cluster_tb;

  localparam real HALF_NS = 0.625;
  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 400;
  localparam int CHECK_FROM_CYCLES = 4;

  logic ck_core = 1'b0;
  logic rst = 1'b1;

  logic credit_valid;
  logic res_valid;
  logic [27:0] res_sum;
  logic [1:0] scan_out;

  logic checking = 1'b0;
  int cycles = 0;
  int unknown = 0;
  int valid_beats = 0;
  string reported [string];

  always #(HALF_NS) ck_core = ~ck_core;

  tte_cluster dut (
    .ck_core(ck_core),
    .rst(rst),
    .cmd_valid(1'b0),
    .cmd_op(2'b00),
    .cmd_addr('0),
    .cmd_data('0),
    .cfg_trees(12'd1),
    .cfg_forest(1'b0),
    .credit_valid(credit_valid),
    .res_valid(res_valid),
    .res_sum(res_sum),
    .res_credit(1'b0),
    .scan_en(1'b0),
    .scan_in(2'b00),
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

  // Check the outputs in the middle of every cycle
  always @(negedge ck_core) begin
    if (checking) begin
      cycles++;
      expect_known("credit_valid", credit_valid);
      expect_known("res_valid", res_valid);
      for (int chain = 0; chain < 2; chain++)
        expect_known($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      if (res_valid === 1'b1) begin
        valid_beats++;
        expect_known("res_sum", res_sum);
      end
    end
  end

  initial begin
    $display("reset bench: rst held for %0d cycles", RESET_CYCLES);
    repeat (CHECK_FROM_CYCLES) @(posedge ck_core);
    checking = 1'b1;
    repeat (RESET_CYCLES - CHECK_FROM_CYCLES) @(posedge ck_core);
    rst <= 1'b0;
    $display("reset bench: rst released at %.3f ns", $realtime);
    repeat (RUN_CYCLES) @(posedge ck_core);
    $display("reset bench: checked %0d ck_core cycles, %0d unknown samples, %0d valid beats",
             cycles, unknown, valid_beats);
    $finish;
  end

endmodule
