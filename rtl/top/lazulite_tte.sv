// Lazulite-TTE top

module lazulite_tte
  import tte_pkg::*;
(
  input  logic ck_core,
  input  logic ck_reg,
  input  logic rst_core_n,
  input  logic rst_reg_n,

  input  logic [63:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  output logic s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic m_axis_tlast,
  input  logic m_axis_tready,

  input  logic reg_req,
  input  logic reg_we,
  input  logic [11:2] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic reg_ack,
  output logic reg_err,

  input  logic scan_en,
  input  logic scan_mode,
  input  logic [2:0] scan_in,
  output logic [2:0] scan_out
);

  logic core_rst_n;
  logic reg_rst_n;
  logic cluster_reset;
  logic top_reset;

  logic [7:0] samples_in_engine;
  logic sample_commit;
  logic [FEATURES*8-1:0] sample_data;
  logic [15:0] sample_tag;
  logic node_start;
  logic [1:0] node_cluster;
  logic [PAIR_ADDR_BITS-1:0] node_address;
  logic node_write;
  logic [63:0] node_data;
  logic node_open;
  logic [CLUSTERS-1:0] image_incomplete;
  logic error_marker;
  logic error_length;
  logic error_range;
  logic error_image;
  logic error_walk;
  logic packet_dropped;

  logic [CLUSTERS-1:0] node_valid;
  logic [PAIR_ADDR_BITS-1:0] node_write_address;

  logic [7:0] write_count;
  logic read_request;
  logic [6:0] read_index;
  logic read_grant;
  logic read_valid;
  logic [FEATURES*8-1:0] read_data;

  logic [CLUSTERS-1:0] cmd_valid;
  logic cmd_node;
  logic [PAIR_ADDR_BITS-1:0] cmd_addr;
  logic [63:0] cmd_data;

  logic [15:0] head_tag;
  logic result_write;
  logic [63:0] result_data;
  logic results_full;
  logic results_waiting;
  logic result_sent;

  logic core_request;
  logic request_we;
  logic [11:2] request_addr;
  logic [31:0] request_wdata;
  logic core_ack;
  logic [31:0] core_rdata;
  logic core_err;

  logic cfg_forest;
  logic [3:0] cfg_classes;
  logic [CLUSTERS-1:0][TREE_BITS-1:0] cfg_trees;

  // Band wiring. Each stage registers the bundle of every cluster from its
  // own eastward, so cluster k sees k + 1 stages each way.
  logic [CLUSTERS-1:0] credit_return;
  logic [CLUSTERS-1:0] res_credit;
  logic [CLUSTERS-1:0] band_res_valid;
  logic [CLUSTERS-1:0][LANE_SUM_BITS-1:0] band_res_sum;

  logic [CLUSTERS-1:0] cluster_rst;
  logic [CLUSTERS-1:0] cluster_cmd_valid;
  logic [CLUSTERS-1:0] cluster_cmd_node;
  logic [CLUSTERS-1:0][PAIR_ADDR_BITS-1:0] cluster_cmd_addr;
  logic [CLUSTERS-1:0][63:0] cluster_cmd_data;
  logic [CLUSTERS-1:0][TREE_BITS-1:0] cluster_cfg_trees;
  logic [CLUSTERS-1:0] cluster_cfg_forest;
  logic [CLUSTERS-1:0] cluster_res_credit;
  logic [CLUSTERS-1:0] cluster_credit_valid;
  logic [CLUSTERS-1:0] cluster_res_valid;
  logic [CLUSTERS-1:0][LANE_SUM_BITS-1:0] cluster_res_sum;
  logic [CLUSTERS-1:0][1:0] cluster_scan_out;

  logic stage1_rst;
  logic [2:0] stage1_cmd_valid;
  logic stage1_cmd_node;
  logic [PAIR_ADDR_BITS-1:0] stage1_cmd_addr;
  logic [63:0] stage1_cmd_data;
  logic [2:0][TREE_BITS-1:0] stage1_cfg_trees;
  logic stage1_cfg_forest;
  logic [2:0] stage1_res_credit;
  logic [2:0] stage1_credit_valid;
  logic [2:0] stage1_res_valid;
  logic [2:0][LANE_SUM_BITS-1:0] stage1_res_sum;

  logic stage2_rst;
  logic [1:0] stage2_cmd_valid;
  logic stage2_cmd_node;
  logic [PAIR_ADDR_BITS-1:0] stage2_cmd_addr;
  logic [63:0] stage2_cmd_data;
  logic [1:0][TREE_BITS-1:0] stage2_cfg_trees;
  logic stage2_cfg_forest;
  logic [1:0] stage2_res_credit;
  logic [1:0] stage2_credit_valid;
  logic [1:0] stage2_res_valid;
  logic [1:0][LANE_SUM_BITS-1:0] stage2_res_sum;

  logic stage3_rst;
  logic stage3_cmd_valid;
  logic stage3_cmd_node;
  logic [PAIR_ADDR_BITS-1:0] stage3_cmd_addr;
  logic [63:0] stage3_cmd_data;
  logic [TREE_BITS-1:0] stage3_cfg_trees;
  logic stage3_cfg_forest;
  logic stage3_res_credit;
  logic stage3_credit_valid;
  logic stage3_res_valid;
  logic [LANE_SUM_BITS-1:0] stage3_res_sum;

  logic unused_scan;

  // resets
  tte_reset_sync u_core_reset_sync (
    .clk(ck_core),
    .rst_n_async(rst_core_n),
    .scan_mode(scan_mode),
    .rst_n(core_rst_n)
  );

  tte_reset_sync u_reg_reset_sync (
    .clk(ck_reg),
    .rst_n_async(rst_reg_n),
    .scan_mode(scan_mode),
    .rst_n(reg_rst_n)
  );

  tte_reset_seq u_reset_seq (
    .ck_core(ck_core),
    .rst_n_sync(core_rst_n),
    .cluster_reset(cluster_reset),
    .top_reset(top_reset)
  );

  // input stream
  tte_stream_in u_stream_in (
    .ck_core(ck_core),
    .rst(top_reset),
    .rst_n_sync(core_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .result_written(result_write),
    .results_full(results_full),
    .samples_in_engine(samples_in_engine),
    .sample_commit(sample_commit),
    .sample_data(sample_data),
    .sample_tag(sample_tag),
    .node_start(node_start),
    .node_cluster(node_cluster),
    .node_address(node_address),
    .node_write(node_write),
    .node_data(node_data),
    .node_open(node_open),
    .image_incomplete(image_incomplete),
    .error_marker(error_marker),
    .error_length(error_length),
    .error_range(error_range),
    .error_image(error_image),
    .packet_dropped(packet_dropped)
  );

  tte_node_loader u_node_loader (
    .ck_core(ck_core),
    .node_start(node_start),
    .node_cluster(node_cluster),
    .node_address(node_address),
    .node_write(node_write),
    .write_valid(node_valid),
    .write_address(node_write_address)
  );

  tte_tag_fifo u_tag_fifo (
    .ck_core(ck_core),
    .rst(top_reset),
    .push(sample_commit),
    .push_tag(sample_tag),
    .pop(result_write),
    .head_tag(head_tag)
  );

  // sample buffer and dispatch
  tte_sample_buffer u_sample_buffer (
    .ck_core(ck_core),
    .rst(top_reset),
    .write(sample_commit),
    .write_data(sample_data),
    .write_count(write_count),
    .read_request(read_request),
    .read_index(read_index),
    .read_grant(read_grant),
    .read_valid(read_valid),
    .read_data(read_data)
  );

  tte_dispatcher u_dispatcher (
    .ck_core(ck_core),
    .rst(top_reset),
    .write_count(write_count),
    .credit_return(credit_return),
    .read_request(read_request),
    .read_index(read_index),
    .read_grant(read_grant),
    .read_valid(read_valid),
    .read_data(read_data),
    .node_valid(node_valid),
    .node_address(node_write_address),
    .node_data(node_data),
    .cmd_valid(cmd_valid),
    .cmd_node(cmd_node),
    .cmd_addr(cmd_addr),
    .cmd_data(cmd_data)
  );

  // results
  tte_result_path u_result_path (
    .ck_core(ck_core),
    .rst(top_reset),
    .res_valid(band_res_valid),
    .res_sum(band_res_sum),
    .res_credit(res_credit),
    .classes(cfg_classes),
    .queue_full(results_full),
    .head_tag(head_tag),
    .result_write(result_write),
    .result_data(result_data),
    .error_walk(error_walk)
  );

  tte_result_queue u_result_queue (
    .ck_core(ck_core),
    .rst(top_reset),
    .rst_n_sync(core_rst_n),
    .write(result_write),
    .write_data(result_data),
    .full(results_full),
    .waiting(results_waiting),
    .result_sent(result_sent),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

  // registers
  tte_reg_front u_reg_front (
    .ck_reg(ck_reg),
    .rst(~reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .core_request(core_request),
    .request_we(request_we),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .core_err(core_err),
    .core_in_reset(top_reset)
  );

  tte_reg_core u_reg_core (
    .ck_core(ck_core),
    .rst(top_reset),
    .core_request(core_request),
    .request_we(request_we),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .core_err(core_err),
    .samples_in_engine(samples_in_engine),
    .node_busy(node_open | node_write),
    .image_incomplete(image_incomplete),
    .results_waiting(results_waiting),
    .sample_commit(sample_commit),
    .result_sent(result_sent),
    .packet_dropped(packet_dropped),
    .error_marker(error_marker),
    .error_length(error_length),
    .error_range(error_range),
    .error_image(error_image),
    .error_walk(error_walk),
    .cfg_forest(cfg_forest),
    .cfg_classes(cfg_classes),
    .cfg_trees(cfg_trees)
  );

  // band stage beside cluster 0
  tte_band_stage #(
    .SLOTS(4)
  ) u_band0 (
    .ck_core(ck_core),
    .rst_in(cluster_reset),
    .cmd_valid_in(cmd_valid),
    .cmd_node_in(cmd_node),
    .cmd_addr_in(cmd_addr),
    .cmd_data_in(cmd_data),
    .cfg_trees_in(cfg_trees),
    .cfg_forest_in(cfg_forest),
    .res_credit_in(res_credit),
    .rst_out(cluster_rst[0]),
    .cmd_valid_out({stage1_cmd_valid, cluster_cmd_valid[0]}),
    .cmd_node_out(cluster_cmd_node[0]),
    .cmd_addr_out(cluster_cmd_addr[0]),
    .cmd_data_out(cluster_cmd_data[0]),
    .cfg_trees_out({stage1_cfg_trees, cluster_cfg_trees[0]}),
    .cfg_forest_out(cluster_cfg_forest[0]),
    .res_credit_out({stage1_res_credit, cluster_res_credit[0]}),
    .credit_valid_in({stage1_credit_valid, cluster_credit_valid[0]}),
    .res_valid_in({stage1_res_valid, cluster_res_valid[0]}),
    .res_sum_in({stage1_res_sum, cluster_res_sum[0]}),
    .credit_valid_out(credit_return),
    .res_valid_out(band_res_valid),
    .res_sum_out(band_res_sum)
  );

  assign stage1_rst = cluster_rst[0];
  assign stage1_cmd_node = cluster_cmd_node[0];
  assign stage1_cmd_addr = cluster_cmd_addr[0];
  assign stage1_cmd_data = cluster_cmd_data[0];
  assign stage1_cfg_forest = cluster_cfg_forest[0];

  // band stage beside cluster 1
  tte_band_stage #(
    .SLOTS(3)
  ) u_band1 (
    .ck_core(ck_core),
    .rst_in(stage1_rst),
    .cmd_valid_in(stage1_cmd_valid),
    .cmd_node_in(stage1_cmd_node),
    .cmd_addr_in(stage1_cmd_addr),
    .cmd_data_in(stage1_cmd_data),
    .cfg_trees_in(stage1_cfg_trees),
    .cfg_forest_in(stage1_cfg_forest),
    .res_credit_in(stage1_res_credit),
    .rst_out(cluster_rst[1]),
    .cmd_valid_out({stage2_cmd_valid, cluster_cmd_valid[1]}),
    .cmd_node_out(cluster_cmd_node[1]),
    .cmd_addr_out(cluster_cmd_addr[1]),
    .cmd_data_out(cluster_cmd_data[1]),
    .cfg_trees_out({stage2_cfg_trees, cluster_cfg_trees[1]}),
    .cfg_forest_out(cluster_cfg_forest[1]),
    .res_credit_out({stage2_res_credit, cluster_res_credit[1]}),
    .credit_valid_in({stage2_credit_valid, cluster_credit_valid[1]}),
    .res_valid_in({stage2_res_valid, cluster_res_valid[1]}),
    .res_sum_in({stage2_res_sum, cluster_res_sum[1]}),
    .credit_valid_out(stage1_credit_valid),
    .res_valid_out(stage1_res_valid),
    .res_sum_out(stage1_res_sum)
  );

  assign stage2_rst = cluster_rst[1];
  assign stage2_cmd_node = cluster_cmd_node[1];
  assign stage2_cmd_addr = cluster_cmd_addr[1];
  assign stage2_cmd_data = cluster_cmd_data[1];
  assign stage2_cfg_forest = cluster_cfg_forest[1];

  // band stage beside cluster 2
  tte_band_stage #(
    .SLOTS(2)
  ) u_band2 (
    .ck_core(ck_core),
    .rst_in(stage2_rst),
    .cmd_valid_in(stage2_cmd_valid),
    .cmd_node_in(stage2_cmd_node),
    .cmd_addr_in(stage2_cmd_addr),
    .cmd_data_in(stage2_cmd_data),
    .cfg_trees_in(stage2_cfg_trees),
    .cfg_forest_in(stage2_cfg_forest),
    .res_credit_in(stage2_res_credit),
    .rst_out(cluster_rst[2]),
    .cmd_valid_out({stage3_cmd_valid, cluster_cmd_valid[2]}),
    .cmd_node_out(cluster_cmd_node[2]),
    .cmd_addr_out(cluster_cmd_addr[2]),
    .cmd_data_out(cluster_cmd_data[2]),
    .cfg_trees_out({stage3_cfg_trees, cluster_cfg_trees[2]}),
    .cfg_forest_out(cluster_cfg_forest[2]),
    .res_credit_out({stage3_res_credit, cluster_res_credit[2]}),
    .credit_valid_in({stage3_credit_valid, cluster_credit_valid[2]}),
    .res_valid_in({stage3_res_valid, cluster_res_valid[2]}),
    .res_sum_in({stage3_res_sum, cluster_res_sum[2]}),
    .credit_valid_out(stage2_credit_valid),
    .res_valid_out(stage2_res_valid),
    .res_sum_out(stage2_res_sum)
  );

  assign stage3_rst = cluster_rst[2];
  assign stage3_cmd_node = cluster_cmd_node[2];
  assign stage3_cmd_addr = cluster_cmd_addr[2];
  assign stage3_cmd_data = cluster_cmd_data[2];
  assign stage3_cfg_forest = cluster_cfg_forest[2];

  // band stage beside cluster 3
  tte_band_stage #(
    .SLOTS(1)
  ) u_band3 (
    .ck_core(ck_core),
    .rst_in(stage3_rst),
    .cmd_valid_in(stage3_cmd_valid),
    .cmd_node_in(stage3_cmd_node),
    .cmd_addr_in(stage3_cmd_addr),
    .cmd_data_in(stage3_cmd_data),
    .cfg_trees_in(stage3_cfg_trees),
    .cfg_forest_in(stage3_cfg_forest),
    .res_credit_in(stage3_res_credit),
    .rst_out(cluster_rst[3]),
    .cmd_valid_out(cluster_cmd_valid[3]),
    .cmd_node_out(cluster_cmd_node[3]),
    .cmd_addr_out(cluster_cmd_addr[3]),
    .cmd_data_out(cluster_cmd_data[3]),
    .cfg_trees_out(cluster_cfg_trees[3]),
    .cfg_forest_out(cluster_cfg_forest[3]),
    .res_credit_out(cluster_res_credit[3]),
    .credit_valid_in(cluster_credit_valid[3]),
    .res_valid_in(cluster_res_valid[3]),
    .res_sum_in(cluster_res_sum[3]),
    .credit_valid_out(stage3_credit_valid),
    .res_valid_out(stage3_res_valid),
    .res_sum_out(stage3_res_sum)
  );

  // clusters
  tte_cluster u_cluster0 (
    .ck_core(ck_core),
    .rst(cluster_rst[0]),
    .cmd_valid(cluster_cmd_valid[0]),
    .cmd_op(cluster_cmd_node[0] ? CMD_NODE : CMD_SAMPLE),
    .cmd_addr(cluster_cmd_addr[0]),
    .cmd_data(cluster_cmd_data[0]),
    .cfg_trees(cluster_cfg_trees[0]),
    .cfg_forest(cluster_cfg_forest[0]),
    .credit_valid(cluster_credit_valid[0]),
    .res_valid(cluster_res_valid[0]),
    .res_sum(cluster_res_sum[0]),
    .res_credit(cluster_res_credit[0]),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out(cluster_scan_out[0])
  );

  tte_cluster u_cluster1 (
    .ck_core(ck_core),
    .rst(cluster_rst[1]),
    .cmd_valid(cluster_cmd_valid[1]),
    .cmd_op(cluster_cmd_node[1] ? CMD_NODE : CMD_SAMPLE),
    .cmd_addr(cluster_cmd_addr[1]),
    .cmd_data(cluster_cmd_data[1]),
    .cfg_trees(cluster_cfg_trees[1]),
    .cfg_forest(cluster_cfg_forest[1]),
    .credit_valid(cluster_credit_valid[1]),
    .res_valid(cluster_res_valid[1]),
    .res_sum(cluster_res_sum[1]),
    .res_credit(cluster_res_credit[1]),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out(cluster_scan_out[1])
  );

  tte_cluster u_cluster2 (
    .ck_core(ck_core),
    .rst(cluster_rst[2]),
    .cmd_valid(cluster_cmd_valid[2]),
    .cmd_op(cluster_cmd_node[2] ? CMD_NODE : CMD_SAMPLE),
    .cmd_addr(cluster_cmd_addr[2]),
    .cmd_data(cluster_cmd_data[2]),
    .cfg_trees(cluster_cfg_trees[2]),
    .cfg_forest(cluster_cfg_forest[2]),
    .credit_valid(cluster_credit_valid[2]),
    .res_valid(cluster_res_valid[2]),
    .res_sum(cluster_res_sum[2]),
    .res_credit(cluster_res_credit[2]),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out(cluster_scan_out[2])
  );

  tte_cluster u_cluster3 (
    .ck_core(ck_core),
    .rst(cluster_rst[3]),
    .cmd_valid(cluster_cmd_valid[3]),
    .cmd_op(cluster_cmd_node[3] ? CMD_NODE : CMD_SAMPLE),
    .cmd_addr(cluster_cmd_addr[3]),
    .cmd_data(cluster_cmd_data[3]),
    .cfg_trees(cluster_cfg_trees[3]),
    .cfg_forest(cluster_cfg_forest[3]),
    .credit_valid(cluster_credit_valid[3]),
    .res_valid(cluster_res_valid[3]),
    .res_sum(cluster_res_sum[3]),
    .res_credit(cluster_res_credit[3]),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out(cluster_scan_out[3])
  );

  // Tie the scan chains off until they are stitched in the layout.
  assign scan_out = 3'b000;
  assign unused_scan = ^{scan_in, cluster_scan_out};

endmodule
