// Reset synchronizer

module tte_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n
);

  logic [1:0] stage;
  logic meta;
  logic held;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  // The stage output falls whenever the pin falls, which no timing analysis
  // covers. Two plain flops bring the assertion to a clock edge as well, and
  // nothing else sees the stage output.
  always_ff @(posedge clk) begin
    meta <= stage[1];
    held <= meta;
  end

  // Hold the output released in scan mode so that shifting never resets the
  // logic behind it.
  assign rst_n = held | scan_mode;

endmodule
