// Result queue

module tte_result_queue
  import tte_pkg::*;
(
  input  logic ck_core,
  input  logic rst,
  input  logic rst_n_sync,

  input  logic write,
  input  logic [63:0] write_data,
  output logic full,
  output logic waiting,
  output logic result_sent,

  output logic [63:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic m_axis_tlast,
  input  logic m_axis_tready
);

  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [7:0] count;
  logic read;
  logic capture;
  logic out_valid;
  logic fire;
  logic [63:0] queue_data;

  // Gate valid with the synchronizer output, as the input stream's ready is.
  assign m_axis_tvalid = out_valid & rst_n_sync;
  assign m_axis_tlast = 1'b1;
  assign fire = m_axis_tvalid & m_axis_tready;

  // Read the next result once the output register is empty. A write from
  // the result path has the SRAM first.
  assign read = ~write & (write_pointer != read_pointer) & ~out_valid & ~capture;

  tte_ram_128x64 u_ram (
    .clk(ck_core),
    .ce_in(write | read),
    .we_in(write),
    .addr_in(write ? write_pointer[6:0] : read_pointer[6:0]),
    .wd_in(write_data),
    .rd_out(queue_data)
  );

  always_ff @(posedge ck_core) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      capture <= 1'b0;
      out_valid <= 1'b0;
      result_sent <= 1'b0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 8'd1;
      if (read)
        read_pointer <= read_pointer + 8'd1;
      capture <= read;
      if (capture)
        out_valid <= 1'b1;
      else if (fire)
        out_valid <= 1'b0;
      result_sent <= fire;
    end
  end

  always_ff @(posedge ck_core) begin
    if (capture)
      m_axis_tdata <= queue_data;
  end

  // Count results from their write to their beat on the port. The count
  // drops a cycle after the beat, to keep the port's ready off the long
  // paths.
  always_ff @(posedge ck_core) begin
    if (rst)
      count <= '0;
    else if (write && !result_sent)
      count <= count + 8'd1;
    else if (!write && result_sent)
      count <= count - 8'd1;
  end

  assign full = count == 8'(RESULT_SLOTS);
  assign waiting = count != 8'd0;

endmodule
