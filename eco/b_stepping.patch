diff -ru a/rtl/cluster/tte_bank_arbiter.sv b/rtl/cluster/tte_bank_arbiter.sv
--- a/rtl/cluster/tte_bank_arbiter.sv
+++ b/rtl/cluster/tte_bank_arbiter.sv
@@ -7,6 +7,7 @@
   input  logic rst,
 
   input  logic [LANES-1:0] request,
+  input  logic [LANES-1:0] request_root,
   input  logic [LANES-1:0][$clog2(BANK_WORDS)-1:0] request_word,
   input  logic [LANES-1:0] owner,
   output logic [LANES-1:0] grant,
@@ -22,6 +23,8 @@
   localparam int WORD_BITS = $clog2(BANK_WORDS);
 
   logic [LANES-1:0] after_last;
+  logic mid_walk_waiting;
+  logic [LANES-1:0] eligible;
   logic [LANES-1:0] owner_request;
   logic [LANES-1:0] upper;
   logic [LANES-1:0] upper_first;
@@ -30,13 +33,18 @@
   logic [LANES-1:0] lane_pick;
   logic [WORD_BITS-1:0] lane_word;
 
+  // Hold back root requests while a walk in progress waits for this bank,
+  // so that started trees finish first (B stepping)
+  assign mid_walk_waiting = |(request & ~request_root);
+  assign eligible = request & ~(request_root & {LANES{mid_walk_waiting}});
+
   // owner first
-  assign owner_request = request & owner;
+  assign owner_request = eligible & owner;
 
   // then round robin from the lane after the last one served
-  assign upper = request & after_last;
+  assign upper = eligible & after_last;
   assign upper_first = upper & (~upper + LANES'(1));
-  assign request_first = request & (~request + LANES'(1));
+  assign request_first = eligible & (~eligible + LANES'(1));
   assign rotate_pick = (|upper) ? upper_first : request_first;
   assign lane_pick = (|owner_request) ? owner_request : rotate_pick;
 
@@ -61,4 +69,10 @@
   assign ram_write = write_valid;
   assign ram_addr = write_valid ? write_word : lane_word;
 
+  // A root request is never served while a mid-walk request waits here.
+  always_ff @(posedge ck_core) begin
+    if (!rst)
+      assert (!(|(grant & request_root)) || !mid_walk_waiting);
+  end
+
 endmodule
diff -ru a/rtl/cluster/tte_cluster.sv b/rtl/cluster/tte_cluster.sv
--- a/rtl/cluster/tte_cluster.sv
+++ b/rtl/cluster/tte_cluster.sv
@@ -41,6 +41,7 @@
   logic forest;
 
   logic [LANES-1:0][BANKS-1:0] lane_request;
+  logic [LANES-1:0] lane_request_root;
   logic [LANES-1:0][WORD_BITS-1:0] lane_word;
   logic [LANES-1:0][BANKS-1:0] lane_grant;
   logic [LANES-1:0][BANKS-1:0] lane_return_bank;
@@ -110,6 +111,7 @@
       .cfg_forest(forest),
       .own_later(own_later[lane]),
       .request_bank(lane_request[lane]),
+      .request_is_root(lane_request_root[lane]),
       .request_word(lane_word[lane]),
       .request_grant(lane_grant[lane]),
       .return_bank(lane_return_bank[lane]),
@@ -140,6 +142,7 @@
       .ck_core(ck_core),
       .rst(reset),
       .request(bank_request[bank]),
+      .request_root(lane_request_root),
       .request_word(lane_word),
       .owner(owner[bank]),
       .grant(bank_grant[bank]),
diff -ru a/rtl/cluster/tte_lane.sv b/rtl/cluster/tte_lane.sv
--- a/rtl/cluster/tte_lane.sv
+++ b/rtl/cluster/tte_lane.sv
@@ -14,6 +14,7 @@
 
   input  logic [BANKS-1:0] own_later,
   output logic [BANKS-1:0] request_bank,
+  output logic request_is_root,
   output logic [$clog2(BANK_WORDS)-1:0] request_word,
   input  logic [BANKS-1:0] request_grant,
   output logic [BANKS-1:0] return_bank,
@@ -300,6 +301,7 @@
   // competes again, so the register can take a better one in the next cycle.
   assign granted = |request_grant;
   assign request_bank = request_bank_q & {BANKS{~walk_stop}};
+  assign request_is_root = request_root;
 
   always_ff @(posedge lane_clk) begin
     if (rst || walk_stop) begin
