// Sample dispatcher

module tte_dispatcher
  import tte_pkg::*;
(
  input  logic ck_core,
  input  logic rst,

  input  logic [7:0] write_count,
  input  logic [CLUSTERS-1:0] credit_return,

  output logic read_request,
  output logic [6:0] read_index,
  input  logic read_grant,
  input  logic read_valid,
  input  logic [FEATURES*8-1:0] read_data,

  input  logic [CLUSTERS-1:0] node_valid,
  input  logic [PAIR_ADDR_BITS-1:0] node_address,
  input  logic [63:0] node_data,

  output logic [CLUSTERS-1:0] cmd_valid,
  output logic cmd_node,
  output logic [PAIR_ADDR_BITS-1:0] cmd_addr,
  output logic [63:0] cmd_data
);

  localparam logic [2:0] CREDITS = 3'(LANES);

  logic [CLUSTERS-1:0][7:0] pointer;
  logic [CLUSTERS-1:0][2:0] credit;
  logic [CLUSTERS-1:0] eligible;
  logic [CLUSTERS-1:0] first;
  logic [CLUSTERS-1:0] take;
  logic [CLUSTERS-1:0][CLUSTERS-1:0] same;
  logic [6:0] first_index;
  logic decide;
  logic in_flight;
  logic [CLUSTERS-1:0] read_mask;
  logic sending;
  logic [1:0] beat;
  logic [CLUSTERS-1:0] send_mask;
  logic [3:0][63:0] beats;

  // find the clusters that can take their next sample
  for (genvar k = 0; k < CLUSTERS; k++) begin : g_eligible
    assign eligible[k] = (credit[k] != 3'd0) & (pointer[k] != write_count);
    for (genvar j = 0; j < CLUSTERS; j++) begin : g_same
      assign same[j][k] = pointer[j] == pointer[k];
    end
  end

  // Serve the lowest eligible cluster and every other one whose pointer is at
  // the same sample. A cluster can run ahead only as far as its lanes and sum
  // FIFO allow, so the fixed order starves none.
  always_comb begin
    first = '0;
    for (int k = CLUSTERS - 1; k >= 0; k--) begin
      if (eligible[k])
        first = CLUSTERS'(1) << k;
    end
  end

  always_comb begin
    take = '0;
    first_index = '0;
    for (int j = 0; j < CLUSTERS; j++) begin
      if (first[j]) begin
        take = eligible & same[j];
        first_index = pointer[j][6:0];
      end
    end
  end

  // One read is in flight at a time. Its data lands after the last beat of
  // the sample before it has been sent.
  assign decide = ~in_flight & (eligible != '0);

  always_ff @(posedge ck_core) begin
    if (rst) begin
      pointer <= '0;
      credit <= {CLUSTERS{CREDITS}};
      in_flight <= 1'b0;
      read_request <= 1'b0;
    end else begin
      for (int k = 0; k < CLUSTERS; k++) begin
        if (decide && take[k])
          pointer[k] <= pointer[k] + 8'd1;
        credit[k] <= credit[k] + 3'(credit_return[k]) - 3'(decide & take[k]);
      end
      if (decide) begin
        in_flight <= 1'b1;
        read_request <= 1'b1;
      end else begin
        if (read_grant)
          read_request <= 1'b0;
        if (read_valid)
          in_flight <= 1'b0;
      end
    end
  end

  always_ff @(posedge ck_core) begin
    if (decide) begin
      read_index <= first_index;
      read_mask <= take;
    end
  end

  // send the four beats
  assign beats = read_data;

  always_ff @(posedge ck_core) begin
    if (rst) begin
      sending <= 1'b0;
      beat <= 2'd0;
      send_mask <= '0;
    end else if (read_valid) begin
      sending <= 1'b1;
      beat <= 2'd1;
      send_mask <= read_mask;
    end else if (sending) begin
      sending <= beat != 2'd3;
      beat <= beat + 2'd1;
    end
  end

  // drive the command bus
  always_ff @(posedge ck_core) begin
    if (rst)
      cmd_valid <= '0;
    else if (read_valid)
      cmd_valid <= read_mask;
    else if (sending)
      cmd_valid <= send_mask;
    else
      cmd_valid <= node_valid;
  end

  always_ff @(posedge ck_core) begin
    if (read_valid || sending) begin
      cmd_node <= 1'b0;
      cmd_addr <= PAIR_ADDR_BITS'(read_valid ? 2'd0 : beat);
      cmd_data <= beats[read_valid ? 2'd0 : beat];
    end else begin
      cmd_node <= 1'b1;
      cmd_addr <= node_address;
      cmd_data <= node_data;
    end
  end

  // Node images are taken only while no sample is in the engine.
  always_ff @(posedge ck_core) begin
    if (!rst)
      assert ((node_valid == '0) || !(read_valid || sending || in_flight));
  end

endmodule
