// Register port front end

module tte_reg_front
  import tte_pkg::*;
(
  input  logic ck_reg,
  input  logic rst,

  input  logic reg_req,
  input  logic reg_we,
  input  logic [11:2] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic reg_ack,
  output logic reg_err,

  output logic core_request,
  output logic request_we,
  output logic [11:2] request_addr,
  output logic [31:0] request_wdata,
  input  logic core_ack,
  input  logic [31:0] core_rdata,
  input  logic core_err,
  input  logic core_in_reset
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    HOLD
  } state_t;

  localparam logic [31:0] ID_VALUE = {ID_PREFIX, 8'(LANES)};

  state_t state;
  logic [1:0] settle;
  logic request;
  logic answered;
  logic ack_seen;
  logic in_reset_seen;
  logic is_id;
  logic is_reset_status;
  logic is_core;
  logic [11:0] address;

  // port registers
  always_ff @(posedge ck_reg) begin
    if (rst)
      request <= 1'b0;
    else
      request <= reg_req;
  end

  always_ff @(posedge ck_reg) begin
    request_we <= reg_we;
    request_addr <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // synchronize the core's answer and reset state
  tte_sync u_ack_sync (
    .clk(ck_reg),
    .rst(rst),
    .d(core_ack),
    .q(ack_seen)
  );

  tte_sync u_in_reset_sync (
    .clk(ck_reg),
    .rst(rst),
    .d(core_in_reset),
    .q(in_reset_seen)
  );

  // decode the address
  assign address = {request_addr, 2'b00};
  assign is_id = address == REG_ID;
  assign is_reset_status = address == REG_RESET_STATUS;

  always_comb begin
    case (address)
      REG_MODE,
      REG_CLASSES,
      REG_TREES0,
      REG_TREES1,
      REG_TREES2,
      REG_TREES3,
      REG_STATUS,
      REG_ERRORS,
      REG_SAMPLES,
      REG_RESULTS,
      REG_DROPPED: is_core = 1'b1;
      default: is_core = 1'b0;
    endcase
  end

  // Serve nothing for two cycles after reset, until both synchronizers hold
  // what they sampled after it.
  always_ff @(posedge ck_reg) begin
    if (rst)
      settle <= 2'b00;
    else
      settle <= {settle[0], 1'b1};
  end

  // Mark a request that has been answered until the controller drops it.
  // The mark has no reset, so that a ck_reg reset under a raised request
  // serves it again only if it was still waiting for its answer.
  always_ff @(posedge ck_reg) begin
    if (!reg_req)
      answered <= 1'b0;
    else if (reg_ack)
      answered <= 1'b1;
  end

  // Raise a core request only once the core's last answer has gone back to
  // 0, and answer it with an error if the core is seen in reset first.
  always_ff @(posedge ck_reg) begin
    if (rst) begin
      state <= IDLE;
      core_request <= 1'b0;
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (settle[1] && request && !answered) begin
            if (is_id || is_reset_status || !is_core || in_reset_seen) begin
              state <= HOLD;
              reg_ack <= 1'b1;
              reg_err <= request_we | ~(is_id | is_reset_status);
              if (request_we || !(is_id || is_reset_status))
                reg_rdata <= '0;
              else if (is_id)
                reg_rdata <= ID_VALUE;
              else
                reg_rdata <= {31'd0, in_reset_seen};
            end else if (!ack_seen) begin
              state <= WAIT;
              core_request <= 1'b1;
            end
          end
        end

        WAIT: begin
          if (ack_seen) begin
            state <= HOLD;
            core_request <= 1'b0;
            reg_ack <= 1'b1;
            reg_err <= core_err;
            reg_rdata <= core_rdata;
          end else if (in_reset_seen) begin
            state <= HOLD;
            core_request <= 1'b0;
            reg_ack <= 1'b1;
            reg_err <= 1'b1;
            reg_rdata <= '0;
          end
        end

        default: begin
          if (!request) begin
            state <= IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
