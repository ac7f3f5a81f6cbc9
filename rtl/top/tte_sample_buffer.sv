// Sample buffer

module tte_sample_buffer
  import tte_pkg::*;
(
  input  logic ck_core,
  input  logic rst,

  input  logic write,
  input  logic [FEATURES*8-1:0] write_data,
  output logic [7:0] write_count,

  input  logic read_request,
  input  logic [6:0] read_index,
  output logic read_grant,
  output logic read_valid,
  output logic [FEATURES*8-1:0] read_data
);

  logic [1:0] write_bank;
  logic [1:0] read_bank;
  logic [1:0][FEATURES*8-1:0] bank_data;
  logic capture;
  logic capture_bank;

  // Even samples go to bank 0 and odd ones to bank 1. A write wins its bank,
  // and a read that meets it waits one cycle.
  assign write_bank = write ? (write_count[0] ? 2'b10 : 2'b01) : 2'b00;
  assign read_grant = read_request & ~(write & (write_count[0] == read_index[0]));
  assign read_bank = read_grant ? (read_index[0] ? 2'b10 : 2'b01) : 2'b00;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    tte_ram_64x256 u_ram (
      .clk(ck_core),
      .ce_in(write_bank[bank] | read_bank[bank]),
      .we_in(write_bank[bank]),
      .addr_in(write_bank[bank] ? write_count[6:1] : read_index[6:1]),
      .wd_in(write_data),
      .rd_out(bank_data[bank])
    );
  end

  // count written samples
  always_ff @(posedge ck_core) begin
    if (rst)
      write_count <= '0;
    else if (write)
      write_count <= write_count + 8'd1;
  end

  // register the read data
  always_ff @(posedge ck_core) begin
    if (rst) begin
      capture <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      capture <= read_grant;
      read_valid <= capture;
    end
  end

  always_ff @(posedge ck_core) begin
    if (read_grant)
      capture_bank <= read_index[0];
    if (capture)
      read_data <= bank_data[capture_bank];
  end

endmodule
