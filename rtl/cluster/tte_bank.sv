// Node bank

module tte_bank
  import tte_pkg::*;
(
  input  logic ck_core,
  input  logic ram_enable,
  input  logic ram_write,
  input  logic [$clog2(BANK_WORDS)-1:0] ram_addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] ram_data;

  tte_ram_128x64 u_ram (
    .clk(ck_core),
    .ce_in(ram_enable),
    .we_in(ram_write),
    .addr_in(ram_addr),
    .wd_in(write_data),
    .rd_out(ram_data)
  );

  // read data register beside the macro
  always_ff @(posedge ck_core)
    read_data <= ram_data;

endmodule
