// Tree cluster

module tte_cluster
  import tte_pkg::*;
(
  input  logic ck_core,
  input  logic rst,

  input  logic cmd_valid,
  input  logic [1:0] cmd_op,
  input  logic [PAIR_ADDR_BITS-1:0] cmd_addr,
  input  logic [63:0] cmd_data,
  input  logic [TREE_BITS-1:0] cfg_trees,
  input  logic cfg_forest,

  output logic credit_valid,
  output logic res_valid,
  output logic [LANE_SUM_BITS-1:0] res_sum,
  input  logic res_credit,

  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  localparam int WORD_BITS = $clog2(BANK_WORDS);
  localparam int CLASS_BITS = $clog2(CLASSES);

  logic reset;
  logic [LANES-1:0] phase;
  logic [BANKS-1:0][LANES-1:0] owner;
  logic [LANES-1:0][BANKS-1:0] own_later;

  logic [LANES-1:0] load;
  logic [FEATURES*8-1:0] stage_features;
  logic stage_busy;
  logic [63:0] command_data;
  logic [BANKS-1:0] write_valid;
  logic [WORD_BITS-1:0] write_word;
  logic [TREE_BITS-1:0] trees;
  logic forest;

  logic [LANES-1:0][BANKS-1:0] lane_request;
  logic [LANES-1:0][WORD_BITS-1:0] lane_word;
  logic [LANES-1:0][BANKS-1:0] lane_grant;
  logic [LANES-1:0][BANKS-1:0] lane_return_bank;
  logic [LANES-1:0][63:0] lane_return;
  logic [BANKS-1:0][LANES-1:0] bank_request;
  logic [BANKS-1:0][LANES-1:0] bank_grant;
  logic [BANKS-1:0][63:0] bank_data;

  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] hold_full;
  logic [CLASS_BITS-1:0] read_class;
  logic [LANES-1:0] read_release;
  logic [LANES-1:0][LANE_SUM_BITS-1:0] read_sum;

  // reset register at the edge
  always_ff @(posedge ck_core)
    reset <= rst;

  // Bank b is owned by lane (b + cycle) mod LANES. The cycle count is kept
  // one-hot, so every ownership bit is a wire from it. Each lane registers the
  // ownership two cycles ahead as its hint for the coming cycle. The hint is
  // off by one cycle only in the first cycle after reset, when no lane runs.
  always_ff @(posedge ck_core) begin
    if (reset)
      phase <= LANES'(1);
    else
      phase <= {phase[LANES-2:0], phase[LANES-1]};
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_owner
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign owner[bank][lane] = phase[(lane + BANKS * LANES - bank) % LANES];
      assign own_later[lane][bank] = phase[(lane + BANKS * LANES - bank - 2) % LANES];
    end
  end

  tte_command_port u_command_port (
    .ck_core(ck_core),
    .rst(reset),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_addr(cmd_addr),
    .cmd_data(cmd_data),
    .cfg_trees(cfg_trees),
    .cfg_forest(cfg_forest),
    .lane_free(lane_free),
    .load(load),
    .stage_features(stage_features),
    .stage_busy(stage_busy),
    .command_data(command_data),
    .write_valid(write_valid),
    .write_word(write_word),
    .trees(trees),
    .forest(forest)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tte_lane u_lane (
      .ck_core(ck_core),
      .rst(reset),
      .scan_en(scan_en),
      .load(load[lane]),
      .load_features(stage_features),
      .cfg_trees(trees),
      .cfg_forest(forest),
      .own_later(own_later[lane]),
      .request_bank(lane_request[lane]),
      .request_word(lane_word[lane]),
      .request_grant(lane_grant[lane]),
      .return_bank(lane_return_bank[lane]),
      .return_pair(lane_return[lane]),
      .lane_free(lane_free[lane]),
      .hold_full(hold_full[lane]),
      .read_class(read_class),
      .read_release(read_release[lane]),
      .read_sum(read_sum[lane])
    );
  end

  // lane and bank views of requests and grants
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_cross
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign bank_request[bank][lane] = lane_request[lane][bank];
      assign lane_grant[lane][bank] = bank_grant[bank][lane];
    end
  end

  // banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic ram_enable;
    logic ram_write;
    logic [WORD_BITS-1:0] ram_addr;

    tte_bank_arbiter u_arbiter (
      .ck_core(ck_core),
      .rst(reset),
      .request(bank_request[bank]),
      .request_word(lane_word),
      .owner(owner[bank]),
      .grant(bank_grant[bank]),
      .write_valid(write_valid[bank]),
      .write_word(write_word),
      .ram_enable(ram_enable),
      .ram_write(ram_write),
      .ram_addr(ram_addr)
    );

    tte_bank u_bank (
      .ck_core(ck_core),
      .ram_enable(ram_enable),
      .ram_write(ram_write),
      .ram_addr(ram_addr),
      .write_data(command_data),
      .read_data(bank_data[bank])
    );
  end

  tte_return_crossbar u_crossbar (
    .bank_data(bank_data),
    .lane_select(lane_return_bank),
    .lane_data(lane_return)
  );

  tte_result_port u_result_port (
    .ck_core(ck_core),
    .rst(reset),
    .rst_pin(rst),
    .load(load),
    .lane_free(lane_free),
    .stage_busy(stage_busy),
    .hold_full(hold_full),
    .read_sum(read_sum),
    .read_class(read_class),
    .read_release(read_release),
    .res_credit(res_credit),
    .res_valid(res_valid),
    .res_sum(res_sum),
    .credit_valid(credit_valid)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
