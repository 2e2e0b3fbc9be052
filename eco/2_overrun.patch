--- a/rtl/chan_regs.sv
+++ b/rtl/chan_regs.sv
@@ -20,7 +20,8 @@
   output logic [9:0]   trk_rd_id,
   input  logic         trk_rd_done,
   input  logic [31:0]  trk_rd_data,
-  output logic [3:0]   hyst_margin
+  output logic [3:0]   hyst_margin,
+  input  logic         dsp_overrun
 );
 
   // ADDRESS MAP
@@ -31,9 +32,10 @@
   localparam logic [7:0]  ADDR_TRK_ID    = 8'h04;
   localparam logic [7:0]  ADDR_TRK_ENTRY = 8'h05;
   localparam logic [7:0]  ADDR_HYST      = 8'h10;
+  localparam logic [7:0]  ADDR_OVRN      = 8'h11;
   localparam logic [4:0]  COEF_PAGE      = 5'b00001;    // COEF0 to COEF7 at 0x08 to 0x0F
   localparam logic [15:0] COEF_RESET     = 16'h7fff;
-  localparam logic [31:0] ID_VALUE       = {16'h4743, 8'h01, 8'(N_LANES)};
+  localparam logic [31:0] ID_VALUE       = {16'h4743, 8'h02, 8'(N_LANES)};
 
   logic        req_sync;
   logic        req_taken;                 // access done for the request now held
@@ -46,6 +48,8 @@
   logic [15:0] bad_op_count;
   logic [9:0]  trk_id;
   logic [31:0] read_value;
+  logic        overrun;
+  logic        overrun_clear;
 
   // REQUEST SYNCHRONIZER
   chan_sync u_req_sync (
@@ -105,6 +109,7 @@
       ADDR_STATUS: read_value = {24'h0, status_block, 3'h0, trk_ready};
       ADDR_ERRORS: read_value = {bad_op_count, drop_count};
       ADDR_TRK_ID: read_value = {22'h0, trk_id};
+      ADDR_OVRN:   read_value = {31'h0, overrun};
       default:     read_value = 32'h0;
     endcase
     if (cfg_addr[7:3] == COEF_PAGE)
@@ -161,6 +166,17 @@
 
   assign coef = coef_word;
 
+  // OVERRUN FLAG
+  // Sticky; a set in the clock of a clearing write wins.
+  assign overrun_clear = write_en & (cfg_addr == ADDR_OVRN) & cfg_wdata[0];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      overrun <= 1'b0;
+    else
+      overrun <= dsp_overrun | (overrun & ~overrun_clear);
+  end
+
   // ERROR COUNTERS
   // A write clears both counts. An event in the clock of the write counts after the clear.
   assign errors_clear = write_en & (cfg_addr == ADDR_ERRORS);
--- a/rtl/gibsons_chan.sv
+++ b/rtl/gibsons_chan.sv
@@ -313,7 +313,8 @@
     .trk_rd_id    (trk_rd_id),
     .trk_rd_done  (trk_rd_done),
     .trk_rd_data  (trk_rd_data),
-    .hyst_margin  (hyst_margin)
+    .hyst_margin  (hyst_margin),
+    .dsp_overrun  (dsp_overrun)
   );
 
   chan_cfg u_cfg (
