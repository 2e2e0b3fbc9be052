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
   logic             load;
   logic             pop;
   logic [N_LANES-1:0] lane_empty;
+  logic [N_LANES-1:0] lane_free;
+  logic [N_LANES-1:0] stuck;
+  logic             move;
+  logic             fill;
 
   assign total_count = current_count + next_count;
   assign queue_count = total_count;
@@ -149,9 +154,17 @@
   assign head_id = slot_id[read_ptr];
   assign head_base = slot_base[read_ptr];
 
-  // The head moves to the lowest empty lane; a cancelled head is dropped.
+  // FILL
+  // A lane is free when its next-job register is empty and it is not full, so it can start the job it takes.
+  // A job in the next-job register of a full lane is stuck: the flush put it there, or a load that found no
+  // free lane. In each clock but the flush at most one job fills a next-job register:
+  // - a load: the queue head goes to the lowest free lane, or with no free lane to the lowest empty one;
+  // - a move, while the queue holds no job of the open window: the lowest stuck job goes to the lowest free lane.
+  // A cancelled head is dropped. The queue pops as in the ECO revision.
   assign head_ready = (current_count != '0) & ~flush;
   assign load = head_ready & head_valid & (|lane_empty);
+  assign move = (|stuck) & (|lane_free) & ~flush & (current_count == '0);
+  assign fill = move | load;
   assign pop = load | (head_ready & ~head_valid);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -219,8 +232,16 @@
   logic [N_LANES-1:0] next_parity;
   logic [3:0]         next_block [N_LANES];
   logic [N_LANES-1:0] load_pick;
+  logic [N_LANES-1:0] free_pick;
+  logic [N_LANES-1:0] empty_pick;
+  logic [N_LANES-1:0] stuck_pick;
+  logic [N_LANES-1:0] next_match_any;
   logic               head_match;
   logic               old_waiting;
+  logic [9:0]         fill_id;
+  logic [9:0]         fill_base;
+  logic               fill_parity;
+  logic               fill_match;
 
   assign preload_free = ~&preload_valid;
   assign open_parity = current_parity;
@@ -231,20 +252,56 @@
       preload_room = preload_room - 3'(preload_valid[lane]);
   end
   assign lane_empty = ~next_valid;
+  assign lane_free = ~next_valid & ~lane_full;
+  assign stuck = next_valid & lane_full;
   assign head_match = upd_valid & (head_id == upd_id);
 
-  // Lowest free preload register and lowest empty lane
+  // Lowest free preload register, lowest free lane, lowest empty lane and lowest stuck lane
   always_comb begin
     preload_pick = '0;
-    load_pick = '0;
+    free_pick = '0;
+    empty_pick = '0;
+    stuck_pick = '0;
     for (int lane = N_LANES - 1; lane >= 0; lane--) begin
       if (!preload_valid[lane]) begin
         preload_pick = '0;
         preload_pick[lane] = 1'b1;
       end
+      if (lane_free[lane]) begin
+        free_pick = '0;
+        free_pick[lane] = 1'b1;
+      end
       if (lane_empty[lane]) begin
-        load_pick = '0;
-        load_pick[lane] = 1'b1;
+        empty_pick = '0;
+        empty_pick[lane] = 1'b1;
+      end
+      if (stuck[lane]) begin
+        stuck_pick = '0;
+        stuck_pick[lane] = 1'b1;
+      end
+    end
+  end
+
+  // The register that a fill writes: the lowest free lane, else the lowest empty one
+  assign load_pick = (|lane_free) ? free_pick : empty_pick;
+
+  // The job that fills the free lane: the stuck job, which belongs to the open window, or the queue head
+  always_comb begin
+    fill_id = head_id;
+    fill_base = head_base;
+    fill_parity = head_parity;
+    fill_match = head_match;
+    if (move) begin
+      fill_id = '0;
+      fill_base = '0;
+      fill_parity = current_parity;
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
@@ -257,6 +314,7 @@
 
     assign preload_match = upd_valid & preload_valid[lane] & (preload_id[lane] == upd_id);
     assign next_match = upd_valid & next_valid[lane] & (next_id[lane] == upd_id);
+    assign next_match_any[lane] = next_match;
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
@@ -272,9 +330,9 @@
 
         if (flush)
           next_valid[lane] <= preload_valid[lane] & ~(preload_match & ~upd_open);
-        else if (load && load_pick[lane])
-          next_valid[lane] <= ~(head_match & ~upd_open);
-        else if (lane_start[lane] || (next_match && !upd_open))
+        else if (fill && load_pick[lane])
+          next_valid[lane] <= ~(fill_match & ~upd_open);
+        else if (lane_start[lane] || (next_match && !upd_open) || (move && stuck_pick[lane]))
           next_valid[lane] <= 1'b0;
       end
     end
@@ -292,11 +350,11 @@
         next_base[lane] <= (preload_match & upd_open) ? upd_base : preload_base[lane];
         next_parity[lane] <= flush_parity;
         next_block[lane] <= window_block[flush_parity];
-      end else if (load && load_pick[lane]) begin
-        next_id[lane] <= head_id;
-        next_base[lane] <= (head_match & upd_open) ? upd_base : head_base;
-        next_parity[lane] <= head_parity;
-        next_block[lane] <= window_block[head_parity];
+      end else if (fill && load_pick[lane]) begin
+        next_id[lane] <= fill_id;
+        next_base[lane] <= (fill_match & upd_open) ? upd_base : fill_base;
+        next_parity[lane] <= fill_parity;
+        next_block[lane] <= window_block[fill_parity];
       end else if (next_match && upd_open) begin
         next_base[lane] <= upd_base;
       end
@@ -322,5 +380,12 @@
   // CHECKS
   assert property (@(posedge clk) disable iff (!rst_n) !(job_valid & upd_valid & job_id == upd_id));
   assert property (@(posedge clk) disable iff (!rst_n) flush |-> !(job_in & !job_next));
+  // A job in a next-job register belongs to the open window, so a moved job keeps the open window's parity.
+  assert property (@(posedge clk) disable iff (!rst_n) (next_valid & ~(next_parity ^ {N_LANES{current_parity}})) == next_valid);
+  // A free lane and a waiting job (a valid head, or a stuck job with the queue empty) outside the flush give a fill.
+  assert property (@(posedge clk) disable iff (!rst_n)
+    ((lane_free != '0) && ((head_ready && head_valid) || ((stuck != '0) && (current_count == '0) && !flush))) |-> fill);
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
