// Sample tag FIFO

module tte_tag_fifo
  import tte_pkg::*;
(
  input  logic ck_core,
  input  logic rst,
  input  logic push,
  input  logic [15:0] push_tag,
  input  logic pop,
  output logic [15:0] head_tag
);

  logic [15:0] tags [SAMPLE_SLOTS];
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;

  // step the pointers
  always_ff @(posedge ck_core) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 7'd1;
      if (pop)
        read_pointer <= read_pointer + 7'd1;
    end
  end

  // Read the head one cycle late. A tag is pushed hundreds of cycles before
  // its result, and results are more than a cycle apart.
  always_ff @(posedge ck_core) begin
    if (push)
      tags[write_pointer] <= push_tag;
    head_tag <= tags[read_pointer];
  end

endmodule
