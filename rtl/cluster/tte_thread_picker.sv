// Thread picker

module tte_thread_picker
  import tte_pkg::*;
(
  input  logic [THREADS-1:0] ready,
  input  logic [THREADS-1:0][$clog2(BANKS)-1:0] bank,
  input  logic child_valid,
  input  logic [$clog2(BANKS)-1:0] child_bank,
  input  logic [BANKS-1:0] own_next,
  output logic pick_valid,
  output logic pick_child,
  output logic [THREADS-1:0] pick_thread
);

  logic [THREADS-1:0] owned;
  logic [THREADS-1:0] owned_first;
  logic [THREADS-1:0] ready_first;
  logic child_owned;

  // requests to banks owned in the coming cycle
  always_comb begin
    for (int thread = 0; thread < THREADS; thread++)
      owned[thread] = ready[thread] & own_next[bank[thread]];
  end

  assign child_owned = child_valid & own_next[child_bank];

  // owned child, owned thread, child, any thread
  assign owned_first = owned & (~owned + THREADS'(1));
  assign ready_first = ready & (~ready + THREADS'(1));
  assign pick_child = child_owned | (child_valid & ~(|owned));
  assign pick_valid = child_valid | (|ready);

  always_comb begin
    if (pick_child)
      pick_thread = '0;
    else if (|owned)
      pick_thread = owned_first;
    else
      pick_thread = ready_first;
  end

endmodule
