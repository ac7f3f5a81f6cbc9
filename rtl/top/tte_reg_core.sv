// Core registers

module tte_reg_core
  import tte_pkg::*;
(
  input  logic ck_core,
  input  logic rst,

  input  logic core_request,
  input  logic request_we,
  input  logic [11:2] request_addr,
  input  logic [31:0] request_wdata,
  output logic core_ack,
  output logic [31:0] core_rdata,
  output logic core_err,

  input  logic [7:0] samples_in_engine,
  input  logic node_busy,
  input  logic [CLUSTERS-1:0] image_incomplete,
  input  logic results_waiting,
  input  logic sample_commit,
  input  logic result_sent,
  input  logic packet_dropped,
  input  logic error_marker,
  input  logic error_length,
  input  logic error_range,
  input  logic error_image,
  input  logic error_walk,

  output logic cfg_forest,
  output logic [3:0] cfg_classes,
  output logic [CLUSTERS-1:0][TREE_BITS-1:0] cfg_trees
);

  localparam logic [TREE_BITS-1:0] TREE_LIMIT = TREE_BITS'(2048);

  logic request_seen;
  logic armed;
  logic start;
  logic serve;
  logic we;
  logic [11:2] address;
  logic [31:0] wdata;
  logic busy;
  logic config_write;
  logic classes_ok;
  logic trees_ok;
  logic [31:0] read_value;
  logic write_error;
  logic [4:0] errors;
  logic [4:0] errors_clear;
  logic [31:0] samples;
  logic [31:0] results;
  logic [31:0] dropped;

  // A request pending at reset looks raised until it is seen low, so that
  // nothing raised before a core reset is served after it.
  tte_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(ck_core),
    .rst(rst),
    .d(core_request),
    .q(request_seen)
  );

  // take a request once, then answer it a cycle later
  assign start = request_seen & armed & ~serve & ~core_ack;

  always_ff @(posedge ck_core) begin
    if (rst) begin
      armed <= 1'b0;
      serve <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      serve <= start;
      if (!request_seen) begin
        armed <= 1'b1;
        core_ack <= 1'b0;
      end else begin
        if (start)
          armed <= 1'b0;
        if (serve)
          core_ack <= 1'b1;
      end
    end
  end

  // capture the request, which the front end holds stable
  always_ff @(posedge ck_core) begin
    if (start) begin
      we <= request_we;
      address <= request_addr;
      wdata <= request_wdata;
    end
  end

  // check the access
  assign busy = (samples_in_engine != 8'd0) | node_busy;
  assign classes_ok = (wdata[31:4] == '0) & (wdata[3:0] != 4'd0) & (wdata[3:0] <= 4'(CLASSES));
  assign trees_ok = (wdata[31:TREE_BITS] == '0) & (wdata[TREE_BITS-1:0] != '0) & (wdata[TREE_BITS-1:0] <= TREE_LIMIT);

  always_comb begin
    config_write = 1'b0;
    write_error = 1'b0;
    read_value = '0;
    case ({address, 2'b00})
      REG_MODE: begin
        config_write = 1'b1;
        write_error = busy;
        read_value = {31'd0, cfg_forest};
      end
      REG_CLASSES: begin
        config_write = 1'b1;
        write_error = busy | ~classes_ok;
        read_value = {28'd0, cfg_classes};
      end
      REG_TREES0,
      REG_TREES1,
      REG_TREES2,
      REG_TREES3: begin
        config_write = 1'b1;
        write_error = busy | ~trees_ok;
        read_value = {20'd0, cfg_trees[address[3:2]]};
      end
      REG_STATUS: begin
        write_error = 1'b1;
        read_value = {12'd0, image_incomplete, samples_in_engine, 6'd0, results_waiting, busy};
      end
      REG_ERRORS: begin
        read_value = {27'd0, errors};
      end
      REG_SAMPLES: begin
        write_error = 1'b1;
        read_value = samples;
      end
      REG_RESULTS: begin
        write_error = 1'b1;
        read_value = results;
      end
      REG_DROPPED: begin
        write_error = 1'b1;
        read_value = dropped;
      end
      default: begin
        write_error = 1'b1;
      end
    endcase
  end

  // Load the answer without a reset. It must stay stable while the front end
  // samples it, even when a core reset falls just after the acknowledge.
  always_ff @(posedge ck_core) begin
    if (serve) begin
      core_err <= we & write_error;
      core_rdata <= we ? '0 : read_value;
    end
  end

  // apply configuration writes
  always_ff @(posedge ck_core) begin
    if (rst) begin
      cfg_forest <= 1'b0;
      cfg_classes <= 4'(CLASSES);
      cfg_trees <= {CLUSTERS{TREE_BITS'(1)}};
    end else if (serve && we && config_write && !write_error) begin
      case ({address, 2'b00})
        REG_MODE: cfg_forest <= wdata[0];
        REG_CLASSES: cfg_classes <= wdata[3:0];
        default: cfg_trees[address[3:2]] <= wdata[TREE_BITS-1:0];
      endcase
    end
  end

  // Set error flags and clear them by writing 1. A new error wins over a
  // clear in the same cycle.
  assign errors_clear = (serve && we && {address, 2'b00} == REG_ERRORS) ? wdata[4:0] : 5'd0;

  always_ff @(posedge ck_core) begin
    if (rst)
      errors <= '0;
    else
      errors <= (errors & ~errors_clear) | {error_walk, error_image, error_range, error_length, error_marker};
  end

  // count samples, results and drops
  always_ff @(posedge ck_core) begin
    if (rst) begin
      samples <= '0;
      results <= '0;
      dropped <= '0;
    end else begin
      if (sample_commit)
        samples <= samples + 32'd1;
      if (result_sent)
        results <= results + 32'd1;
      if (packet_dropped)
        dropped <= dropped + 32'd1;
    end
  end

endmodule
