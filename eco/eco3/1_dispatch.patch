--- a/rtl/chan_dispatch.sv
+++ b/rtl/chan_dispatch.sv
@@ -26,6 +26,7 @@
 
   // Lanes
   input  logic [N_LANES-1:0]     lane_ready,
+  input  logic [N_LANES-1:0]     lane_full,
   output logic [N_LANES-1:0]     lane_start,
   output logic [10*N_LANES-1:0]  lane_job_id,
   output logic [10*N_LANES-1:0]  lane_job_base,
@@ -129,6 +130,10 @@
   logic [N_LANES-1:0] load_pick;
   logic [N_LANES-1:0] load_pick_2nd;
   logic [N_LANES-1:0] next_cancel_lane;
+  logic [N_LANES-1:0] lane_free;
+  logic [N_LANES-1:0] stuck;
+  logic             move;
+  logic             fill;
 
   // The first two live entries of the open window in queue order (A and B)
   logic [QUEUE_DEPTH-1:0] slot_match;
@@ -279,11 +284,18 @@
   assign pick_a = first_cancel ? pick_second : pick_first;
   assign pick_b = pick_second;
 
-  // A goes to the lowest empty lane in every clock but the flush. B goes to the second lowest empty lane in a
-  // clock whose close cancels the job of a next-job register, so that a close costs no load clock.
+  // FILL
+  // A lane is free when it is empty and not full, so it can start the job it takes. A job in the next-job
+  // register of a full lane is stuck: the flush put it there, or a load that found no free lane. Loads take
+  // the empty lanes in the order: free lanes by index, then the other empty lanes by index.
+  // - A load: A goes to the first lane of that order in every clock but the flush. B goes to the second in a
+  //   clock whose close cancels the job of a next-job register, so that a close costs no load clock.
+  // - A move, while the queue holds no job of the open window: the lowest stuck job goes to the lowest free lane.
   assign head_ready = (current_count != '0) & ~flush;
   assign load = head_ready & a_found & (|lane_empty);
-  assign load_2nd = load & next_cancel & b_found & (|(lane_empty & ~load_pick));
+  assign load_2nd = load & next_cancel & b_found & (|load_pick_2nd);
+  assign move = (|stuck) & (|lane_free) & ~flush & (current_count == '0);
+  assign fill = move | load;
 
   // The pointer passes the entries taken and the cancelled entries in front of them. With no load it moves
   // to the first valid entry, or to the end of the open window's entries when none is valid.
@@ -364,7 +376,17 @@
   logic [9:0]         next_base [N_LANES];
   logic [N_LANES-1:0] next_parity;
   logic [3:0]         next_block [N_LANES];
+  logic [N_LANES-1:0] free_pick;
+  logic [N_LANES-1:0] free_pick_2nd;
+  logic [N_LANES-1:0] full_pick;
+  logic [N_LANES-1:0] full_pick_2nd;
+  logic [N_LANES-1:0] stuck_pick;
+  logic [N_LANES-1:0] next_match_any;
   logic               old_waiting;
+  logic [9:0]         fill_id;
+  logic [9:0]         fill_base;
+  logic               fill_parity;
+  logic               fill_match;
 
   assign preload_free = ~&preload_valid;
   assign open_parity = current_parity;
@@ -377,21 +399,59 @@
   // A lane is empty when its next-job register is empty or the close at this clock's E3 cancels its job.
   assign lane_empty = ~next_valid | next_cancel_lane;
   assign next_cancel = |next_cancel_lane;
+  assign lane_free = lane_empty & ~lane_full;
+  assign stuck = next_valid & lane_full;
 
-  // Lowest free preload register, lowest empty lane and second lowest empty lane
+  // Lowest free preload register; lowest and second lowest free lane and empty full lane; lowest stuck lane
   always_comb begin
     preload_pick = '0;
-    load_pick = '0;
-    load_pick_2nd = '0;
+    free_pick = '0;
+    free_pick_2nd = '0;
+    full_pick = '0;
+    full_pick_2nd = '0;
+    stuck_pick = '0;
     for (int lane = N_LANES - 1; lane >= 0; lane--) begin
       if (!preload_valid[lane]) begin
         preload_pick = '0;
         preload_pick[lane] = 1'b1;
       end
-      if (lane_empty[lane]) begin
-        load_pick_2nd = load_pick;
-        load_pick = '0;
-        load_pick[lane] = 1'b1;
+      if (lane_free[lane]) begin
+        free_pick_2nd = free_pick;
+        free_pick = '0;
+        free_pick[lane] = 1'b1;
+      end
+      if (lane_empty[lane] && lane_full[lane]) begin
+        full_pick_2nd = full_pick;
+        full_pick = '0;
+        full_pick[lane] = 1'b1;
+      end
+      if (stuck[lane]) begin
+        stuck_pick = '0;
+        stuck_pick[lane] = 1'b1;
+      end
+    end
+  end
+
+  // The registers that the fills write: the first and second lane in the order free lanes, then empty full lanes
+  assign load_pick = (|free_pick) ? free_pick : full_pick;
+  assign load_pick_2nd = (|free_pick_2nd) ? free_pick_2nd : (|free_pick) ? full_pick : full_pick_2nd;
+
+  // The job of the first fill: the stuck job, which belongs to the open window, or A
+  always_comb begin
+    fill_id = a_id;
+    fill_base = a_base;
+    fill_parity = current_parity;
+    fill_match = a_update;
+    if (move) begin
+      fill_id = '0;
+      fill_base = '0;
+      fill_match = 1'b0;
+      for (int lane = 0; lane < N_LANES; lane++) begin
+        if (stuck_pick[lane]) begin
+          fill_id = fill_id | next_id[lane];
+          fill_base = fill_base | next_base[lane];
+          fill_match = fill_match | next_match_any[lane];
+        end
       end
     end
   end
@@ -405,6 +465,7 @@
     assign preload_match = upd_valid & preload_valid[lane] & (preload_id[lane] == upd_id);
     assign next_match = upd_valid & next_valid[lane] & (next_id[lane] == upd_id);
     assign next_cancel_lane[lane] = next_match & ~upd_open;
+    assign next_match_any[lane] = next_match;
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
@@ -420,9 +481,11 @@
 
         if (flush)
           next_valid[lane] <= preload_valid[lane] & ~(preload_match & ~upd_open);
-        else if ((load && load_pick[lane]) || (load_2nd && load_pick_2nd[lane]))
+        else if (fill && load_pick[lane])
+          next_valid[lane] <= ~(move & fill_match & ~upd_open);
+        else if (load_2nd && load_pick_2nd[lane])
           next_valid[lane] <= 1'b1;
-        else if (lane_start[lane] || (next_match && !upd_open))
+        else if (lane_start[lane] || (next_match && !upd_open) || (move && stuck_pick[lane]))
           next_valid[lane] <= 1'b0;
       end
     end
@@ -440,11 +503,11 @@
         next_base[lane] <= (preload_match & upd_open) ? upd_base : preload_base[lane];
         next_parity[lane] <= flush_parity;
         next_block[lane] <= window_block[flush_parity];
-      end else if (load && load_pick[lane]) begin
-        next_id[lane] <= a_id;
-        next_base[lane] <= (a_update & upd_open) ? upd_base : a_base;
-        next_parity[lane] <= current_parity;
-        next_block[lane] <= window_block[current_parity];
+      end else if (fill && load_pick[lane]) begin
+        next_id[lane] <= fill_id;
+        next_base[lane] <= (fill_match & upd_open) ? upd_base : fill_base;
+        next_parity[lane] <= fill_parity;
+        next_block[lane] <= window_block[fill_parity];
       end else if (load_2nd && load_pick_2nd[lane]) begin
         next_id[lane] <= b_id;
         next_base[lane] <= (b_update & upd_open) ? upd_base : b_base;
@@ -475,5 +538,12 @@
   // CHECKS
   assert property (@(posedge clk) disable iff (!rst_n) !(job_valid & upd_valid & job_id == upd_id));
   assert property (@(posedge clk) disable iff (!rst_n) flush |-> !(job_in & !job_next));
+  // A job in a next-job register belongs to the open window, so a moved job keeps the open window's parity.
+  assert property (@(posedge clk) disable iff (!rst_n) (next_valid & ~(next_parity ^ {N_LANES{current_parity}})) == next_valid);
+  // A free lane and a waiting job (a live entry, or a stuck job with the queue empty) outside the flush give a fill.
+  assert property (@(posedge clk) disable iff (!rst_n)
+    ((lane_free != '0) && ((head_ready && a_found) || ((stuck != '0) && (current_count == '0) && !flush))) |-> fill);
+  // A load and a move never fall in one clock.
+  assert property (@(posedge clk) disable iff (!rst_n) !(load && move));
 
 endmodule
--- a/rtl/chan_lane.sv
+++ b/rtl/chan_lane.sv
@@ -8,6 +8,7 @@
   input  logic [2:0]   xbar_phase,
   input  logic [127:0] coef,
   output logic         lane_ready,
+  output logic         lane_full,     // 5 jobs started and not taken: no job can start
   input  logic         lane_start,
   input  logic [9:0]   lane_job_id,
   input  logic [9:0]   lane_job_base,
@@ -285,6 +286,9 @@
 
   assign owed_next = owed + 3'(take) - 3'(pop);
 
+  // A lane with every result entry owed starts no job until chan_out takes a result.
+  assign lane_full = (owed == 3'(ENTRIES));
+
   always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
       owed <= 3'd0;
--- a/rtl/chan_regs.sv
+++ b/rtl/chan_regs.sv
@@ -35,7 +35,7 @@
   localparam logic [7:0]  ADDR_OVRN      = 8'h11;
   localparam logic [4:0]  COEF_PAGE      = 5'b00001;    // COEF0 to COEF7 at 0x08 to 0x0F
   localparam logic [15:0] COEF_RESET     = 16'h7fff;
-  localparam logic [31:0] ID_VALUE       = {16'h4743, 8'h02, 8'(N_LANES)};
+  localparam logic [31:0] ID_VALUE       = {16'h4743, 8'h03, 8'(N_LANES)};
 
   logic        req_sync;
   logic        req_taken;                 // access done for the request now held
--- a/rtl/gibsons_chan.sv
+++ b/rtl/gibsons_chan.sv
@@ -152,6 +152,7 @@
   logic                     ctrl_enable;
   logic [3:0]               status_block;
   logic [N_LANES-1:0]       lane_ready;
+  logic [N_LANES-1:0]       lane_full;
   logic [N_LANES-1:0]       lane_start;
   logic [10*N_LANES-1:0]    lane_job_id;
   logic [10*N_LANES-1:0]    lane_job_base;
@@ -229,6 +230,7 @@
     .upd_open        (upd_open),
     .upd_center      (upd_center),
     .lane_ready      (lane_ready),
+    .lane_full       (lane_full),
     .lane_start      (lane_start),
     .lane_job_id     (lane_job_id),
     .lane_job_base   (lane_job_base),
@@ -256,6 +258,7 @@
       .xbar_phase      (xbar_phase),
       .coef            (coef),
       .lane_ready      (lane_ready[lane]),
+      .lane_full       (lane_full[lane]),
       .lane_start      (lane_start[lane]),
       .lane_job_id     (lane_job_id[10*lane +: 10]),
       .lane_job_base   (lane_job_base[10*lane +: 10]),
