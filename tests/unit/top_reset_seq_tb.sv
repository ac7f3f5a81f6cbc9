// Reset sequencer unit test

module top_reset_seq_tb;
  import tte_pkg::*;

  logic ck_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic scan_mode = 1'b0;
  logic core_rst_n;
  logic cluster_reset;
  logic top_reset;
  logic [3:0] band_reset;

  int failures = 0;
  int cluster_cycles;
  int top_cycles;
  int gap;

  always #625 ck_core = ~ck_core;

  tte_reset_sync u_sync (
    .clk(ck_core),
    .rst_n_async(rst_core_n),
    .scan_mode(scan_mode),
    .rst_n(core_rst_n)
  );

  tte_reset_seq u_seq (
    .ck_core(ck_core),
    .rst_n_sync(core_rst_n),
    .cluster_reset(cluster_reset),
    .top_reset(top_reset)
  );

  // the reset as it passes the band, one stage a cluster
  always @(posedge ck_core)
    band_reset <= {band_reset[2:0], cluster_reset};

  // Measure the cycles that each reset is held and the gap between their
  // releases.
  task automatic measure(string name);
    cluster_cycles = 0;
    top_cycles = 0;
    gap = -1;
    while (!cluster_reset)
      @(posedge ck_core);
    while (top_reset || cluster_reset) begin
      @(posedge ck_core);
      cluster_cycles += int'(cluster_reset);
      top_cycles += int'(top_reset);
      if (!cluster_reset && gap < 0)
        gap = 0;
      else if (gap >= 0)
        gap++;
    end
    if (cluster_cycles < RESET_STRETCH || top_cycles != cluster_cycles + TOP_RELEASE_DELAY) begin
      failures++;
      $error("%s: clusters held %0d cycles, top %0d", name, cluster_cycles, top_cycles);
    end else begin
      $display("top_reset_seq: %s passed, clusters held %0d cycles, top %0d", name, cluster_cycles, top_cycles);
    end
    if (band_reset[3] !== 1'b0 && !top_reset) begin
      failures++;
      $error("%s: last cluster still in reset at the top's release", name);
    end
  endtask

  initial begin
    // power-up reset
    repeat (3) @(posedge ck_core);
    fork
      measure("power-up reset");
      begin
        #3000;
        rst_core_n <= 1'b1;
      end
    join
    repeat (10) @(posedge ck_core);

    // pulse shorter than a cycle, between two edges
    @(posedge ck_core);
    fork
      measure("short pulse");
      begin
        #200;
        rst_core_n <= 1'b0;
        #300;
        rst_core_n <= 1'b1;
      end
    join
    repeat (10) @(posedge ck_core);

    // one full cycle
    @(posedge ck_core);
    fork
      measure("one-cycle pulse");
      begin
        #100;
        rst_core_n <= 1'b0;
        #1250;
        rst_core_n <= 1'b1;
      end
    join
    repeat (10) @(posedge ck_core);

    // a long reset
    fork
      measure("long reset");
      begin
        #100;
        rst_core_n <= 1'b0;
        #100000;
        rst_core_n <= 1'b1;
      end
    join

    // a reset that falls again during the sequence
    fork
      measure("reset during the sequence");
      begin
        #100;
        rst_core_n <= 1'b0;
        #2000;
        rst_core_n <= 1'b1;
        #12000;
        rst_core_n <= 1'b0;
        #700;
        rst_core_n <= 1'b1;
      end
    join
    if (cluster_cycles < 25) begin
      failures++;
      $error("the second reset did not restart the sequence");
    end

    // scan mode holds the synchronizer released
    repeat (10) @(posedge ck_core);
    scan_mode <= 1'b1;
    rst_core_n <= 1'b0;
    repeat (5) @(posedge ck_core);
    if (core_rst_n !== 1'b1 || top_reset !== 1'b0) begin
      failures++;
      $error("scan mode let the reset through");
    end else begin
      $display("top_reset_seq: scan mode bypass passed");
    end
    rst_core_n <= 1'b1;
    scan_mode <= 1'b0;

    if (failures == 0)
      $display("top_reset_seq: PASS");
    else
      $error("top_reset_seq: FAIL, %0d failures", failures);
    $finish;
  end

endmodule
