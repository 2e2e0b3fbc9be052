--- a/rtl/chan_regs.sv
+++ b/rtl/chan_regs.sv
@@ -19,7 +19,8 @@
   output logic         trk_rd_req,
   output logic [9:0]   trk_rd_id,
   input  logic         trk_rd_done,
-  input  logic [31:0]  trk_rd_data
+  input  logic [31:0]  trk_rd_data,
+  output logic [3:0]   hyst_margin
 );
 
   // ADDRESS MAP
@@ -29,6 +30,7 @@
   localparam logic [7:0]  ADDR_ERRORS    = 8'h03;
   localparam logic [7:0]  ADDR_TRK_ID    = 8'h04;
   localparam logic [7:0]  ADDR_TRK_ENTRY = 8'h05;
+  localparam logic [7:0]  ADDR_HYST      = 8'h10;
   localparam logic [4:0]  COEF_PAGE      = 5'b00001;    // COEF0 to COEF7 at 0x08 to 0x0F
   localparam logic [15:0] COEF_RESET     = 16'h7fff;
   localparam logic [31:0] ID_VALUE       = {16'h4743, 8'h01, 8'(N_LANES)};
@@ -109,12 +111,19 @@
       read_value = {16'h0, coef_word[cfg_addr[2:0]]};
   end
 
+  // HYST READ
+  // HYST is ORed in after the read multiplexer, which reads 0 at its address, so that the ECO leaves the
+  // multiplexer of the other registers as it is. The kept wire holds the data that rdata_hold took before.
+  (* keep *) logic [31:0] hold_next;
+  logic [3:0]  hyst_read;
+
+  assign hold_next = access ? read_value : trk_rd_data;
+  assign hyst_read = hyst_margin & {4{access & (cfg_addr == ADDR_HYST)}};
+
   // Read data has no reset because the clk_cfg side takes it only after ack_level rises
   always_ff @(posedge clk) begin
-    if (access)
-      rdata_hold <= read_value;
-    else if (entry_done)
-      rdata_hold <= trk_rd_data;
+    if (access | entry_done)
+      rdata_hold <= hold_next | {28'h0, hyst_read};
   end
 
   // WRITABLE REGISTERS
@@ -133,6 +142,13 @@
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      hyst_margin <= 4'h0;
+    else if (write_en & (cfg_addr == ADDR_HYST))
+      hyst_margin <= cfg_wdata[3:0];
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       coef_word <= {8{COEF_RESET}};
     end else begin
--- a/rtl/chan_tracker.sv
+++ b/rtl/chan_tracker.sv
@@ -25,6 +25,7 @@
   output logic        trk_ready,
   output logic        rpt_bad_op,
   output logic [3:0]  status_block,
+  input  logic [3:0]  hyst_margin,      // HYST, step margin in 1/32 bin
 
   // To dispatch, from the E3 registers
   output logic        job_valid,
@@ -478,6 +479,7 @@
       .rst_n       (rst_n),
       .clearing    (clearing),
       .clear_addr  (clear_addr),
+      .hyst_margin (hyst_margin),
       .sweep_go    (sweep_go[memory]),
       .sweep_addr  (sweep_half[memory]),
       .read_go     (read_memory_go[memory]),
--- a/rtl/chan_tracker_update.sv
+++ b/rtl/chan_tracker_update.sv
@@ -6,6 +6,7 @@
   // E0 requests
   input  logic        clearing,
   input  logic [8:0]  clear_addr,
+  input  logic [3:0]  hyst_margin,
   input  logic        sweep_go,
   input  logic [8:0]  sweep_addr,
   input  logic        read_go,
@@ -82,6 +83,17 @@
     end
   end
 
+  // MARGIN COPY
+  // Loaded at every edge, so the E3 compare reads a flop beside the update logic and not the register file.
+  logic [3:0] margin;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      margin <= 4'd0;
+    else
+      margin <= hyst_margin;
+  end
+
   // E0: PORT-1 FACE
   op_t         e0_op;
   logic [8:0]  e0_addr;
@@ -171,11 +183,10 @@
   logic [9:0]  entry_center;
   logic [12:0] addend;
   logic [13:0] sum;
-  logic        overflow_up;
-  logic        overflow_down;
+  logic        past_up;
+  logic        past_down;
   logic        step_up;
   logic        step_down;
-  logic [11:0] offset_low;
   logic [12:0] offset_next;
   logic [9:0]  center_next;
   logic [7:0]  slew_next;
@@ -198,23 +209,16 @@
   assign addend = op2.update ? {arg2[7], arg2[7:0], 4'b0000} : {{5{entry_slew[7]}}, entry_slew};
   assign sum = {entry_offset[12], entry_offset} + {addend[12], addend};
 
-  // Step rule on the 14-bit sum: sat13 first, then the compare at +2048 and -2048
-  assign overflow_up = ~sum[13] & sum[12];
-  assign overflow_down = sum[13] & ~sum[12];
-  assign step_up = ~sum[13] & (sum[12] | sum[11]);
-  assign step_down = sum[13] & ~(sum[12] & sum[11]);
-
-  // After a step the offset is t -/+ 4096, which is t[11:0] sign-extended, as it is without a step
-  always_comb begin
-    if (overflow_up)
-      offset_low = 12'hfff;
-    else if (overflow_down)
-      offset_low = 12'h000;
-    else
-      offset_low = sum[11:0];
-  end
-
-  assign offset_next = {offset_low[11], offset_low};
+  // Step rule on the 14-bit sum, which is not clipped, at +T and -T, T = 2048 + 128 x margin.
+  // T is {1, margin, 7'b0}, so the compare takes bits 12 to 7 and needs no adder; ~sum is -sum - 1 for the lower side.
+  assign past_up = sum[10:7] >= margin;
+  assign past_down = ~sum[10:7] >= margin;
+  assign step_up = ~sum[13] & (sum[12] | (sum[11] & past_up));
+  assign step_down = sum[13] & (~sum[12] | (~sum[11] & past_down));
+
+  // After a step the offset is sum -/+ 4096, within -2048 to 2047, so sum[11:0] sign-extended.
+  // Without a step the sum lies within -T to T - 1 and keeps bit 12 as its sign.
+  assign offset_next = (step_up | step_down) ? {sum[11], sum[11:0]} : sum[12:0];
 
   always_comb begin
     if (step_up)
--- a/rtl/gibsons_chan.sv
+++ b/rtl/gibsons_chan.sv
@@ -158,6 +158,7 @@
   logic [N_LANES-1:0]       lane_job_parity;
   logic [4*N_LANES-1:0]     lane_job_block;
   logic                     dsp_overrun;
+  logic [3:0]               hyst_margin;
 
   logic                     job_valid;
   logic                     job_lost;
@@ -192,6 +193,7 @@
     .trk_ready    (trk_ready),
     .rpt_bad_op   (rpt_bad_op),
     .status_block (status_block),
+    .hyst_margin  (hyst_margin),
     .job_valid    (job_valid),
     .job_lost     (job_lost),
     .job_id       (job_id),
@@ -310,7 +312,8 @@
     .trk_rd_req   (trk_rd_req),
     .trk_rd_id    (trk_rd_id),
     .trk_rd_done  (trk_rd_done),
-    .trk_rd_data  (trk_rd_data)
+    .trk_rd_data  (trk_rd_data),
+    .hyst_margin  (hyst_margin)
   );
 
   chan_cfg u_cfg (
