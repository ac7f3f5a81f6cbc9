// Return crossbar

module tte_return_crossbar
  import tte_pkg::*;
(
  input  logic [BANKS-1:0][63:0] bank_data,
  input  logic [LANES-1:0][BANKS-1:0] lane_select,
  output logic [LANES-1:0][63:0] lane_data
);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_data[lane] = '0;
      for (int bank = 0; bank < BANKS; bank++)
        lane_data[lane] = lane_data[lane] | (bank_data[bank] & {64{lane_select[lane][bank]}});
    end
  end

endmodule
