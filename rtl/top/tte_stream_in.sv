// Input stream parser

module tte_stream_in
  import tte_pkg::*;
(
  input  logic ck_core,
  input  logic rst,
  input  logic rst_n_sync,

  input  logic [63:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  output logic s_axis_tready,

  input  logic result_written,
  input  logic results_full,
  output logic [7:0] samples_in_engine,

  output logic sample_commit,
  output logic [FEATURES*8-1:0] sample_data,
  output logic [15:0] sample_tag,

  output logic node_start,
  output logic [1:0] node_cluster,
  output logic [PAIR_ADDR_BITS-1:0] node_address,
  output logic node_write,
  output logic [63:0] node_data,
  output logic node_open,
  output logic [CLUSTERS-1:0] image_incomplete,

  output logic error_marker,
  output logic error_length,
  output logic error_range,
  output logic error_image,
  output logic packet_dropped
);

  typedef enum logic [2:0] {
    HEADER,
    CHECK,
    PAYLOAD,
    DROP
  } state_t;

  typedef enum logic {
    MODE_SAMPLE,
    MODE_NODE
  } mode_t;

  localparam logic [11:0] SAMPLE_LENGTH = 12'(SAMPLE_BEATS);
  localparam logic [11:0] NODE_LIMIT = 12'(MAX_NODE_BEATS);

  logic ready;
  logic accept;
  logic main_valid;
  logic [63:0] main_data;
  logic main_last;
  logic spare_valid;
  logic [63:0] spare_data;
  logic spare_last;
  logic main_load;
  logic spare_next;
  logic engine_full;

  state_t state;
  mode_t mode;
  logic sample_open;
  logic header_sample;
  logic header_node;
  logic [3:0] header_type;
  logic header_take;
  logic pop;
  logic header_marker_ok;
  logic header_is_sample;
  logic header_is_node;
  logic header_last;
  logic [11:0] header_length;
  logic [PAIR_ADDR_BITS-1:0] header_start;
  logic [10:0] header_end;
  logic length_bad;
  logic range_bad;
  logic [10:0] remaining;
  logic last_expected;
  logic short_packet;
  logic long_packet;
  logic [1:0] beat;
  logic commit_now;
  logic node_complete;
  logic [1:0][CLUSTERS-1:0] image_done;
  logic [CLUSTERS-1:0] image_pending;
  logic [3:0][63:0] assembly;

  // Gate ready with the synchronizer output, so that no beat moves at the
  // edge where the reset pin falls.
  assign s_axis_tready = ready & rst_n_sync;
  assign accept = s_axis_tvalid & s_axis_tready;

  // Count a sample from its header to its result. A sample header waits in
  // the skid buffer while the engine or the result queue is full, and the
  // beat after it fills the spare register and takes s_axis_tready low.
  assign engine_full = (samples_in_engine == 8'(SAMPLE_SLOTS)) | ((samples_in_engine == 8'(SAMPLE_SLOTS - 1)) & sample_open) | results_full;

  // skid buffer control
  assign main_load = pop | ~main_valid;
  assign spare_next = main_load ? 1'b0 : (spare_valid | accept);

  always_ff @(posedge ck_core) begin
    if (rst) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (main_load)
        main_valid <= spare_valid | accept;
      spare_valid <= spare_next;
      ready <= ~spare_next;
    end
  end

  // skid buffer data
  always_ff @(posedge ck_core) begin
    if (main_load) begin
      main_data <= spare_valid ? spare_data : s_axis_tdata;
      main_last <= spare_valid ? spare_last : s_axis_tlast;
    end
    if (~main_load & accept) begin
      spare_data <= s_axis_tdata;
      spare_last <= s_axis_tlast;
    end
  end

  // decode a header beat
  assign header_type = main_data[47:44];
  assign header_marker_ok = main_data[63:48] == MARKER;
  assign header_sample = header_marker_ok & (header_type == TYPE_SAMPLE);
  assign header_node = header_marker_ok & (header_type == TYPE_NODE);

  // A sample header waits for room, and a node header for an empty engine.
  // Any other header is taken at once and dropped.
  always_comb begin
    header_take = 1'b0;
    if (main_valid & (state == HEADER)) begin
      if (header_sample)
        header_take = ~engine_full;
      else if (header_node)
        header_take = (samples_in_engine == 8'd0) & ~sample_open;
      else
        header_take = 1'b1;
    end
  end

  assign pop = header_take | (main_valid & ((state == PAYLOAD) | (state == DROP)));

  // check the header
  assign header_end = 11'(header_start) + header_length[10:0];
  assign range_bad = header_end[10] & (header_end[9:0] != '0);
  always_comb begin
    if (header_is_sample)
      length_bad = header_length != SAMPLE_LENGTH;
    else
      length_bad = (header_length == '0) | (header_length > NODE_LIMIT);
  end

  // follow the payload
  assign last_expected = remaining == 11'd1;
  assign short_packet = main_last & ~last_expected;
  assign long_packet = ~main_last & last_expected;
  assign commit_now = pop & (state == PAYLOAD) & (mode == MODE_SAMPLE) & last_expected & main_last;
  assign node_complete = pop & (state == PAYLOAD) & (mode == MODE_NODE) & last_expected & main_last;

  always_ff @(posedge ck_core) begin
    if (rst) begin
      state <= HEADER;
      mode <= MODE_SAMPLE;
      sample_open <= 1'b0;
      node_open <= 1'b0;
      sample_commit <= 1'b0;
      node_start <= 1'b0;
      node_write <= 1'b0;
      error_marker <= 1'b0;
      error_length <= 1'b0;
      error_range <= 1'b0;
      error_image <= 1'b0;
      packet_dropped <= 1'b0;
    end else begin
      sample_commit <= commit_now;
      node_start <= 1'b0;
      node_write <= 1'b0;
      error_marker <= 1'b0;
      error_length <= 1'b0;
      error_range <= 1'b0;
      error_image <= 1'b0;
      packet_dropped <= 1'b0;

      if (sample_commit)
        sample_open <= 1'b0;

      case (state)
        HEADER: begin
          if (header_take) begin
            state <= CHECK;
            sample_open <= header_sample;
          end
        end

        CHECK: begin
          if (!header_is_sample && !header_is_node) begin
            error_marker <= 1'b1;
            packet_dropped <= 1'b1;
            state <= header_last ? HEADER : DROP;
          end else if (length_bad) begin
            error_length <= 1'b1;
            packet_dropped <= 1'b1;
            sample_open <= 1'b0;
            state <= header_last ? HEADER : DROP;
          end else if (header_is_node && range_bad) begin
            error_range <= 1'b1;
            packet_dropped <= 1'b1;
            state <= header_last ? HEADER : DROP;
          end else if (header_last) begin
            error_length <= 1'b1;
            packet_dropped <= 1'b1;
            sample_open <= 1'b0;
            state <= HEADER;
          end else if (header_is_sample && (image_pending != '0)) begin
            error_image <= 1'b1;
            packet_dropped <= 1'b1;
            sample_open <= 1'b0;
            state <= DROP;
          end else begin
            mode <= header_is_sample ? MODE_SAMPLE : MODE_NODE;
            node_start <= header_is_node;
            node_open <= header_is_node;
            state <= PAYLOAD;
          end
        end

        PAYLOAD: begin
          if (pop) begin
            node_write <= (mode == MODE_NODE) & ~short_packet;
            if (short_packet || long_packet) begin
              error_length <= 1'b1;
              packet_dropped <= 1'b1;
              sample_open <= 1'b0;
            end
            if (main_last || long_packet)
              node_open <= 1'b0;
            if (main_last)
              state <= HEADER;
            else if (long_packet)
              state <= DROP;
          end
        end

        default: begin
          if (pop && main_last)
            state <= HEADER;
        end
      endcase
    end
  end

  // Clear a cluster's flag two cycles after the last beat of a whole image,
  // once that beat is past the top's registers and ahead of any reset in the
  // band. A reset in those cycles drops the beat and keeps the flag.
  always_ff @(posedge ck_core) begin
    if (rst) begin
      image_done <= '0;
    end else begin
      image_done[0] <= node_complete ? (CLUSTERS'(1) << node_cluster) : '0;
      image_done[1] <= image_done[0];
    end
  end

  assign image_pending = image_incomplete & ~image_done[0] & ~image_done[1];

  // Track each cluster's image. The flags have no reset, because node memory
  // keeps a half-written image over a reset as well.
  always_ff @(posedge ck_core) begin
    for (int k = 0; k < CLUSTERS; k++) begin
      if (image_done[1][k] && !rst)
        image_incomplete[k] <= 1'b0;
      else if (node_start && node_cluster == 2'(k))
        image_incomplete[k] <= 1'b1;
    end
  end

  // hold the header fields
  always_ff @(posedge ck_core) begin
    if (header_take) begin
      header_is_sample <= header_sample;
      header_is_node <= header_node;
      header_last <= main_last;
      header_length <= main_data[43:32];
      header_start <= main_data[PAIR_ADDR_BITS-1:0];
      node_cluster <= main_data[17:16];
      sample_tag <= main_data[15:0];
    end
  end

  // count payload beats
  always_ff @(posedge ck_core) begin
    if (state == CHECK) begin
      remaining <= header_length[10:0];
      beat <= 2'd0;
    end else if (pop) begin
      remaining <= remaining - 11'd1;
      beat <= beat + 2'd1;
    end
  end

  // assemble a sample
  always_ff @(posedge ck_core) begin
    if (pop && state == PAYLOAD && mode == MODE_SAMPLE)
      assembly[beat] <= main_data;
  end

  assign sample_data = assembly;

  // pass node beats to the loader
  assign node_address = header_start;

  always_ff @(posedge ck_core) begin
    if (pop)
      node_data <= main_data;
  end

  // count samples from acceptance to the result queue
  always_ff @(posedge ck_core) begin
    if (rst)
      samples_in_engine <= '0;
    else if (sample_commit && !result_written)
      samples_in_engine <= samples_in_engine + 8'd1;
    else if (!sample_commit && result_written)
      samples_in_engine <= samples_in_engine - 8'd1;
  end

endmodule
