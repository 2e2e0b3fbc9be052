--- a/design.json
+++ b/design.json
@@ -80,16 +80,16 @@
     "plusargs": [
       "+test=workload",
       "+test=latency",
-      "+test=reports",
-      "+test=slew +seed=3",
-      "+test=sets",
+      "+test=reports +margin=7",
+      "+test=slew +seed=3 +margin=3",
+      "+test=sets +margin=11",
       "+test=backpressure",
-      "+test=input",
+      "+test=input +eco=inflight",
       "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
       "+test=cfgreset",
-      "+test=trkread",
-      "+test=tone1",
-      "+test=gaps"
+      "+test=trkread +eco=hystsweep",
+      "+test=tone1 +eco=hyst",
+      "+test=gaps +eco=overrun"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/gibsons_chan_tb.sv
+++ b/tb/gibsons_chan_tb.sv
@@ -160,6 +160,13 @@
     return win[(m - 1) * 1024 + base];
   endfunction
 
+  // ECO REGISTERS
+  localparam logic [7:0] ADDR_HYST = 8'h10;
+  localparam logic [7:0] ADDR_OVRN = 8'h11;
+  int hyst_margin = 0;              // margin that the reference applies
+  int run_margin = 0;               // +margin: HYST written at each epoch start
+  string eco_name;
+
   // ENTRY ARITHMETIC
   function automatic int sext8(logic [7:0] value);
     return int'($signed(value));
@@ -169,13 +176,11 @@
     int sum;
     int center;
     sum = int'($signed(entry[22:10])) + addend;
-    if (sum > 4095) sum = 4095;
-    if (sum < -4096) sum = -4096;
     center = int'(entry[9:0]);
-    if (sum >= 2048) begin
+    if (sum >= 2048 + 128 * hyst_margin) begin
       center = (center + 1) % 1024;
       sum = sum - 4096;
-    end else if (sum < -2048) begin
+    end else if (sum < -2048 - 128 * hyst_margin) begin
       center = (center + 1023) % 1024;
       sum = sum + 4096;
     end
@@ -336,6 +341,7 @@
     hyp_c first;
     hyp_c second;
     epoch++;
+    hyst_margin = 0;
     n_acc = 0;
     prev_acc = 1'b0;
     gap_left = 0;
@@ -912,7 +918,7 @@
   task automatic read_lanes();
     logic [31:0] rdata;
     cfg_read(8'h00, rdata);
-    if (rdata[31:8] !== 24'h474301) fail($sformatf("ID reads %h", rdata));
+    if (rdata[31:8] !== 24'h474302) fail($sformatf("ID reads %h", rdata));
     n_lanes = int'(rdata[7:0]);
     if (n_lanes < 2 || n_lanes > 7) begin
       fail($sformatf("ID gives N_LANES %0d, outside 2 to 7", n_lanes));
@@ -988,6 +994,7 @@
     feed_mode = 0;
     rq.delete();
     write_coefs();
+    if (run_margin != 0) set_margin(run_margin);
     wait_ready();
   endtask
 
@@ -1599,7 +1606,7 @@
     rst_cfg_n = 1'b1;
     for (int n = 0; n < 40 && cfg_ack !== 1'b1; n++) @(posedge clk_cfg);
     if (cfg_ack !== 1'b1) fail("resets: a read held across rst_cfg_n was not acknowledged again");
-    else if (cfg_rdata[31:8] !== 24'h474301) fail($sformatf("resets: read held across rst_cfg_n returns %h", cfg_rdata));
+    else if (cfg_rdata[31:8] !== 24'h474302) fail($sformatf("resets: read held across rst_cfg_n returns %h", cfg_rdata));
     @(negedge clk_cfg);
     cfg_req = 1'b0;
     for (int n = 0; n < 40 && cfg_ack === 1'b1; n++) @(posedge clk_cfg);
@@ -1654,7 +1661,7 @@
     join
     wait_ready();
     write_coefs();
-    cfg_expect(8'h00, 32'hffffff00, 32'h47430100, "ID after all resets");
+    cfg_expect(8'h00, 32'hffffff00, 32'h47430200, "ID after all resets");
     reopen(48, ids);
     wait_window(2, 9000);
     wait_window(3, 3000);
@@ -1692,7 +1699,7 @@
             end
           end
         join
-        if (addr == 8'h00 && rdata[31:8] !== 24'h474301)
+        if (addr == 8'h00 && rdata[31:8] !== 24'h474302)
           fail($sformatf("cfg reset at cycle %0d: ID reads %h", k, rdata));
         if (addr == 8'h08 && rdata[15:0] !== 16'h1234 && rdata[15:0] !== 16'h7fff)
           fail($sformatf("cfg reset at cycle %0d: COEF0 reads %h", k, rdata));
@@ -1701,11 +1708,44 @@
         wait_edges(20);
       end
     end
-    cfg_expect(8'h11, 32'hffffffff, 32'h0, "RSVD1");
-    cfg_write(8'h10, 32'hffffffff);
-    cfg_expect(8'h10, 32'hffffffff, 32'h0, "RSVD0 after a write");
+    cfg_expect(ADDR_OVRN, 32'hffffffff, 32'h0, "OVRN with no traffic");
+    cfg_write(ADDR_OVRN, 32'hffffffff);
+    cfg_expect(ADDR_OVRN, 32'hffffffff, 32'h0, "OVRN after a clear with no traffic");
+    cfg_write(ADDR_HYST, 32'hffffffff);
+    cfg_expect(ADDR_HYST, 32'hffffffff, 32'hf, "HYST after a write of all ones");
+    cfg_write(ADDR_HYST, 32'h10);
+    cfg_expect(ADDR_HYST, 32'hffffffff, 32'h0, "HYST after a write of 16");
+    // Bits outside the listed fields read 0 and ignore writes
+    cfg_write(8'h01, 32'hffffffff);
+    cfg_expect(8'h01, 32'hffffffff, 32'h1, "CTRL after a write of all ones");
+    cfg_expect(8'h02, 32'hffffff0e, 32'h0, "STATUS bits outside its fields");
+    cfg_write(8'h04, 32'hffffffff);
+    cfg_expect(8'h04, 32'hffffffff, 32'h3ff, "TRK_ID after a write of all ones");
+    for (int index = 0; index < 8; index++) begin
+      cfg_write(8'h08 + 8'(index), 32'hffffffff);
+      cfg_expect(8'h08 + 8'(index), 32'hffffffff, 32'hffff, $sformatf("COEF%0d after a write of all ones", index));
+    end
+    write_coefs();
+    cfg_write(8'h04, 32'h0);
+    // rst_cfg_n alone in each clk_cfg cycle of a HYST write: the host holds cfg_req, so the write is performed
+    for (int k = 0; k < 10; k++) begin
+      fork
+        cfg_access(1'b1, ADDR_HYST, 32'(k + 3), rdata, cycles);
+        begin
+          @(posedge cfg_req);
+          repeat (k) @(posedge clk_cfg);
+          #(rnd_range(0, 39000) * 0.001);
+          rst_cfg_n = 1'b0;
+          #(160.0);
+          rst_cfg_n = 1'b1;
+        end
+      join
+      wait_edges(20);
+      cfg_expect(ADDR_HYST, 32'hffffffff, 32'(k + 3), $sformatf("HYST after rst_cfg_n at cycle %0d of its write", k));
+    end
+    cfg_write(ADDR_HYST, 32'h0);
     cfg_write(8'h00, 32'h0);
-    cfg_expect(8'h00, 32'hffffff00, 32'h47430100, "ID after a write");
+    cfg_expect(8'h00, 32'hffffffff, 32'h47430200 | 32'(n_lanes), "ID after a write, revision 0x02");
     cfg_expect(8'h3f, 32'hffffffff, 32'h0, "unlisted address");
   endtask
 
@@ -1844,6 +1884,428 @@
     for (int m = 1; m < case_m; m++) expect_count(m, 13, "tone at bin 1");
   endtask
 
+  // ECO TESTS
+  task automatic set_margin(int m);
+    cfg_write(ADDR_HYST, 32'(m));
+    hyst_margin = m % 16;
+  endtask
+
+  function automatic logic [31:0] make_entry(int offset, int center);
+    return {1'b1, 8'h00, 13'(offset), 10'((center + 1024) % 1024)};
+  endfunction
+
+  task automatic read_entry(int id, output logic [31:0] rdata);
+    int cycles;
+    cfg_write(8'h04, 32'(id));
+    cfg_access(1'b0, 8'h05, 32'h0, rdata, cycles);
+  endtask
+
+  task automatic expect_entry(int id, logic [31:0] expected, string what);
+    logic [31:0] rdata;
+    read_entry(id, rdata);
+    if (rdata !== expected)
+      fail($sformatf("%s: TRK_ENTRY of id %0d reads %h, expected %h", what, id, rdata, expected));
+  endtask
+
+  // Updates with slew 0 walk the offset from 0 to the target; every sum before the last is nearer zero.
+  task automatic drive_offset(int id, int target);
+    int offset;
+    int addend;
+    offset = 0;
+    while (offset != target) begin
+      addend = target - offset;
+      if (addend > 2032) addend = 2032;
+      if (addend < -2048) addend = -2048;
+      push_report(1, id, {8'h00, 8'(addend / 16)}, 0);
+      offset += addend;
+    end
+    drain_reports(2000);
+  endtask
+
+  // A write raised at a clk_cfg falling edge is taken at the next clk_cfg rising edge, where req_core rises when
+  // the previous access has closed. With n the last core edge before it, the request synchronizer takes req_core
+  // at n+1 and n+2, and chan_regs performs the write at n+3. A raise at a falling edge after core edge k is
+  // therefore performed at k+5 or k+6.
+  task automatic cfg_write_now(input logic [7:0] addr, input logic [31:0] wdata, output longint performed);
+    int cycles;
+    cfg_req = 1'b1;
+    cfg_we = 1'b1;
+    cfg_addr = addr;
+    cfg_wdata = wdata;
+    @(posedge clk_cfg);
+    performed = edge_no + 3;
+    cycles = 1;
+    while (cfg_ack !== 1'b1 && cycles < 60) begin
+      @(posedge clk_cfg);
+      cycles++;
+    end
+    if (cfg_ack !== 1'b1) fail($sformatf("no cfg_ack for address %h within 60 clk_cfg cycles", addr));
+    @(negedge clk_cfg);
+    cfg_req = 1'b0;
+    cfg_we = rnd();
+    cfg_addr = rnd();
+    cfg_wdata = rnd();
+    for (int n = 0; n < 60 && cfg_ack === 1'b1; n++) @(posedge clk_cfg);
+    if (cfg_ack === 1'b1) fail("cfg_ack did not fall after cfg_req fell");
+  endtask
+
+  // Step rule at t = T-16, T, -T, -T-16 and at the saturation limits, for every margin, from reports alone.
+  // Without samples there is no sweep, so each entry is exact. Then a report dithers across half a bin.
+  task automatic test_hyst();
+    int id;
+    int threshold_value;
+    int center;
+    int target;
+    int sum;
+    int moves [2];
+    int last_center;
+    logic [31:0] expected;
+    logic [31:0] rdata;
+    start_epoch("tones");
+    read_lanes();
+    for (int m = 0; m < 16; m++) begin
+      set_margin(m);
+      cfg_expect(ADDR_HYST, 32'hffffffff, 32'(m), "HYST read back");
+      threshold_value = 2048 + 128 * m;
+      for (int k = 0; k < 6; k++) begin
+        id = 8 * m + k;
+        center = (m == 15) ? ((k % 2 == 1) ? 1023 : 0) : 100 + 50 * m + k;
+        push_report(0, id, 16'(center), 0);
+        drain_reports(100);
+        case (k)
+          0: target = threshold_value - 16;
+          1: target = threshold_value;
+          2: target = -threshold_value;
+          3: target = -threshold_value - 16;
+          4: target = threshold_value - 16;
+          default: target = -threshold_value;
+        endcase
+        drive_offset(id, target);
+        case (k)
+          0: expected = make_entry(threshold_value - 16, center);
+          1: expected = make_entry(threshold_value - 4096, center + 1);
+          2: expected = make_entry(-threshold_value, center);
+          3: expected = make_entry(-threshold_value - 16 + 4096, center - 1);
+          4: begin
+            push_report(1, id, 16'h007f, 0);
+            drain_reports(100);
+            sum = threshold_value - 16 + 2032;
+            expected = make_entry(sum - 4096, center + 1);
+          end
+          default: begin
+            push_report(1, id, 16'h0080, 0);
+            drain_reports(100);
+            sum = -threshold_value - 2048;
+            expected = make_entry(sum + 4096, center - 1);
+          end
+        endcase
+        expect_entry(id, expected, $sformatf("step rule, margin %0d, case %0d", m, k));
+        trk_read(id, $sformatf("step rule against the reference, margin %0d, case %0d", m, k));
+      end
+    end
+    // Offset 2016 takes +64 and -64 in turn: margin 0 moves the window at every update, margin 2 never.
+    for (int pass = 0; pass < 2; pass++) begin
+      set_margin(2 * pass);
+      id = 200 + pass;
+      push_report(0, id, 16'd512, 0);
+      drain_reports(100);
+      drive_offset(id, 2016);
+      moves[pass] = 0;
+      last_center = 512;
+      for (int n = 0; n < 12; n++) begin
+        push_report(1, id, {8'h00, (n % 2 == 0) ? 8'h04 : 8'hfc}, 0);
+        drain_reports(100);
+        read_entry(id, rdata);
+        if (int'(rdata[9:0]) != last_center) moves[pass]++;
+        last_center = int'(rdata[9:0]);
+      end
+    end
+    $display("hyst: a dithering burst moves %0d times at margin 0 and %0d times at margin 2 in 12 updates", moves[0], moves[1]);
+    if (moves[0] != 12 || moves[1] != 0)
+      fail($sformatf("dithering: %0d and %0d moves, expected 12 and 0", moves[0], moves[1]));
+
+    // Sums past 4095 and -4096: offset -T with arg +127 and -128 at margins 1 and 15, exact entries
+    for (int k = 0; k < 4; k++) begin
+      int margin_k;
+      margin_k = (k < 2) ? 1 : 15;
+      set_margin(margin_k);
+      threshold_value = 2048 + 128 * margin_k;
+      id = 220 + k;
+      push_report(0, id, 16'd700, 0);
+      drain_reports(100);
+      drive_offset(id, -threshold_value);
+      push_report(1, id, (k % 2 == 0) ? 16'h007f : 16'h0080, 0);
+      drain_reports(100);
+      sum = -threshold_value + ((k % 2 == 0) ? 2032 : -2048);
+      if (sum < -threshold_value) expected = make_entry(sum + 4096, 699);
+      else expected = make_entry(sum, 700);
+      expect_entry(id, expected, $sformatf("14-bit sum, margin %0d, offset -T, arg %0d", margin_k, (k % 2 == 0) ? 127 : -128));
+      trk_read(id, $sformatf("14-bit sum against the reference, margin %0d", margin_k));
+    end
+
+    // Random updates at random margins: center x 4096 + offset follows the sum exactly and the offset stays in the band
+    for (int k = 0; k < 8; k++) begin
+      push_report(0, 230 + k, 16'(rnd_range(0, 1023)), 0);
+    end
+    drain_reports(200);
+    for (int n = 0; n < 240; n++) begin
+      int arg_value;
+      int sum_before;
+      int sum_after;
+      logic [31:0] previous;
+      id = 230 + n % 8;
+      if (n % 8 == 0) set_margin(rnd_range(0, 15));
+      threshold_value = 2048 + 128 * hyst_margin;
+      read_entry(id, previous);
+      arg_value = (n % 3 == 0) ? ((rnd_range(0, 1) == 1) ? 127 : -128) : rnd_range(-128, 127);
+      push_report(1, id, {8'h00, 8'(arg_value)}, 0);
+      drain_reports(100);
+      read_entry(id, rdata);
+      sum_before = int'(previous[9:0]) * 4096 + int'($signed(previous[22:10]));
+      sum_after = int'(rdata[9:0]) * 4096 + int'($signed(rdata[22:10]));
+      if (((sum_after - sum_before - 16 * arg_value) % 4194304 + 4194304) % 4194304 != 0)
+        fail($sformatf("random update %0d, margin %0d: entry %h plus %0d x 16 gives %h", n, hyst_margin, previous, arg_value, rdata));
+      if (int'($signed(rdata[22:10])) < -threshold_value || int'($signed(rdata[22:10])) >= threshold_value)
+        fail($sformatf("random update %0d, margin %0d: offset %0d outside the band", n, hyst_margin, int'($signed(rdata[22:10]))));
+      if (n % 16 == 0) trk_read(id, $sformatf("random update %0d against the reference", n));
+    end
+  endtask
+
+  // The sweep takes offsets T-16 with slews 15 and 16, and -T+16 with slews -16 and -17, to T-1, T, -T and -T-1.
+  // Each slew arrives 20 clocks after the id's visit in window 3 and well before its visit in window 4, so the
+  // order is known and windows 4 and 5 have exact bases. Beats and entries are also checked against the reference.
+  task automatic test_hystsweep();
+    localparam int WINDOW = 3;
+    int ids [4];
+    int centers [4];
+    int steps [4];
+    int next_steps [4];
+    int threshold_value;
+    int sample;
+    int pending;
+    int done [4];
+    int expect_base [4][2];
+    int base_seen [4][2];
+    longint visit;
+    logic [7:0] slews [4];
+    slews[0] = 8'd15;
+    slews[1] = 8'd16;
+    slews[2] = 8'hf0;
+    slews[3] = 8'hef;
+    for (int m = 0; m < 16; m++) begin
+      start_epoch("tones");
+      if (m == 0) read_lanes();
+      set_margin(m);
+      threshold_value = 2048 + 128 * m;
+      for (int k = 0; k < 4; k++) begin
+        ids[k] = 300 + 5 * m + k;
+        steps[k] = step_of(WINDOW % 512, ids[k]);
+        next_steps[k] = step_of((WINDOW + 1) % 512, ids[k]);
+        while (next_steps[k] + 1024 - steps[k] < 80) begin
+          ids[k] += 64;
+          steps[k] = step_of(WINDOW % 512, ids[k]);
+          next_steps[k] = step_of((WINDOW + 1) % 512, ids[k]);
+        end
+        centers[k] = (m * 60 + k * 7 + 10) % 1024;
+        push_report(0, ids[k], 16'(centers[k]), 0);
+        drain_reports(100);
+        drive_offset(ids[k], k < 2 ? threshold_value - 16 : -threshold_value + 16);
+        done[k] = 0;
+      end
+      expect_base[0][0] = centers[0] - 4;
+      expect_base[0][1] = centers[0] - 3;
+      expect_base[1][0] = centers[1] - 3;
+      expect_base[1][1] = centers[1] - 3;
+      expect_base[2][0] = centers[2] - 4;
+      expect_base[2][1] = centers[2] - 5;
+      expect_base[3][0] = centers[3] - 5;
+      expect_base[3][1] = centers[3] - 5;
+      start_feed(1, 8);
+      // each slew update in the order of the visits of window 3
+      pending = 4;
+      while (pending > 0) begin
+        int first;
+        first = -1;
+        for (int k = 0; k < 4; k++) if (!done[k] && (first < 0 || steps[k] < steps[first])) first = k;
+        sample = steps[first] < SWEEP_LEAD ? sample_of(WINDOW, 1024 - SWEEP_LEAD + steps[first])
+                                           : sample_of(WINDOW + 1, steps[first] - SWEEP_LEAD);
+        while (n_acc <= sample) @(posedge clk_core);
+        visit = sweep_e3(WINDOW, steps[first]);
+        push_report(1, ids[first], {slews[first], 8'h00}, visit + 20);
+        drain_reports(200);
+        if (last_report_time[ids[first]] < visit + 20 || last_report_time[ids[first]] > visit + 40)
+          fail($sformatf("hystsweep: the slew of id %0d was accepted at edge %0d, its visit is at %0d",
+                         ids[first], last_report_time[ids[first]], visit));
+        done[first] = 1;
+        pending--;
+      end
+      for (int k = 0; k < 4; k++) begin
+        base_seen[k][0] = -1;
+        base_seen[k][1] = -1;
+      end
+      for (int n = 0; n < 4000 && (base_seen[0][1] < 0 || base_seen[1][1] < 0 || base_seen[2][1] < 0 || base_seen[3][1] < 0); n++) begin
+        @(posedge clk_core);
+        for (int k = 0; k < 4; k++)
+          if (last_beat_m[ids[k]] == WINDOW + 1 || last_beat_m[ids[k]] == WINDOW + 2)
+            base_seen[k][last_beat_m[ids[k]] - WINDOW - 1] = last_beat_base[ids[k]];
+      end
+      for (int k = 0; k < 4; k++)
+        for (int w = 0; w < 2; w++)
+          if (base_seen[k][w] != (expect_base[k][w] + 1024) % 1024)
+            fail($sformatf("hystsweep: margin %0d, slew %0d from offset %0d: window %0d base %0d, expected %0d",
+                           m, int'($signed(slews[k])), k < 2 ? threshold_value - 16 : -threshold_value + 16,
+                           WINDOW + 1 + w, base_seen[k][w], (expect_base[k][w] + 1024) % 1024));
+      wait_blocks(8, 9000);
+      wait_edges(1500);
+      for (int w = 2; w <= 4; w++) expect_count(w, 4, $sformatf("sweep at the step edges, margin %0d", m));
+      for (int k = 0; k < 4; k++) trk_read(ids[k], $sformatf("sweep at the step edges, margin %0d", m));
+    end
+  endtask
+
+  // A write of margin 0 over margin 15 at edge w, and an update to t = 2048 accepted at edge a.
+  // The update steps when w <= a+1 (new margin at its E3) and holds when w >= a+2 (no sweep, so no spill).
+  task automatic test_inflight();
+    int id;
+    int lag;
+    int seen [int];
+    longint write_edge;
+    longint accept_edge;
+    logic [31:0] expected;
+    start_epoch("tones");
+    read_lanes();
+    for (int attempt = 0; attempt < 40; attempt++) begin
+      id = 400 + attempt;
+      set_margin(15);
+      push_report(0, id, 16'd600, 0);
+      drain_reports(100);
+      drive_offset(id, 2032);
+      @(negedge clk_cfg);
+      push_report(1, id, 16'h0001, edge_no + longint'(rnd_range(2, 8)));
+      repeat (rnd_range(0, 1)) @(negedge clk_cfg);
+      cfg_write_now(ADDR_HYST, 32'h0, write_edge);
+      hyst_margin = 0;
+      drain_reports(100);
+      accept_edge = last_report_time[id];
+      lag = int'(write_edge - accept_edge);
+      seen[lag] = 1;
+      if (lag <= 1) expected = make_entry(2048 - 4096, 601);
+      else expected = make_entry(2048, 600);
+      expect_entry(id, expected, $sformatf("margin write at edge a%s%0d of an update", lag < 0 ? "" : "+", lag));
+    end
+    $display("inflight: margin writes at edges %p relative to the update's acceptance", seen);
+    if (!seen.exists(1) || !seen.exists(2)) fail("inflight: writes at a+1 and at a+2 were not both reached");
+  endtask
+
+  function automatic int lost_windows(int first, int last, int open);
+    int lost;
+    lost = 0;
+    for (int m = first; m <= last; m++) if (beat_count[m] < open) lost += open - beat_count[m];
+    return lost;
+  endfunction
+
+  // Overrun flag: few bursts, few bursts with out_ready low for a whole window, more bursts than lanes serve,
+  // a clear at and around the edge that sets the flag, and each reset alone.
+  task automatic test_overrun();
+    int ids[$];
+    int lost;
+    int seen [int];
+    int lag;
+    int window;
+    longint set_edge;
+    longint write_edge;
+    logic [31:0] rdata;
+    start_epoch("tones");
+    read_lanes();
+    cfg_expect(ADDR_OVRN, 32'hffffffff, 32'h0, "OVRN after a core reset");
+    for (int id = 0; id < 1024; id++) ids.push_back(id);
+    shuffle_ids(ids);
+    for (int k = 0; k < 40; k++) push_report(0, ids[k], 16'(rnd_range(0, 1023)), 0);
+    drain_reports(300);
+    start_feed(1, case_m + 2);
+    wait_window(4, 9000);
+    wait_edges(1100);
+    for (int m = 1; m <= 3; m++) expect_count(m, 40, "40 bursts, out_ready high");
+    cfg_expect(ADDR_OVRN, 32'hffffffff, 32'h0, "OVRN with 40 bursts and out_ready high");
+
+    // out_ready low through a whole window: 40 results exceed 4 FIFO entries and 5 per lane
+    ready_mode = 0;
+    wait_edges(2100);
+    ready_mode = 1;
+    wait_window(9, 6000);
+    wait_edges(1100);
+    lost = lost_windows(4, 8, 40);
+    $display("overrun: %0d windows lost while out_ready was low", lost);
+    if (lost == 0) fail("overrun: no window was lost with out_ready low through a whole window");
+    cfg_expect(ADDR_OVRN, 32'hffffffff, 32'h1, "OVRN after windows were lost to out_ready low");
+    cfg_write(ADDR_OVRN, 32'hfffffffe);
+    cfg_expect(ADDR_OVRN, 32'hffffffff, 32'h1, "OVRN after a write of 0 to bit 0");
+    cfg_write(ADDR_OVRN, 32'h1);
+    cfg_expect(ADDR_OVRN, 32'hffffffff, 32'h0, "OVRN after a clear");
+    wait_window(11, 3000);
+    wait_edges(1100);
+    if (lost_windows(9, 10, 40) != 0) fail("overrun: windows lost with out_ready high");
+    cfg_expect(ADDR_OVRN, 32'hffffffff, 32'h0, "OVRN with out_ready high again");
+
+    // more open bursts than the lanes serve
+    start_epoch("tones");
+    for (int k = 0; k < 800; k++) push_report(0, ids[k], 16'(rnd_range(0, 1023)), 0);
+    drain_reports(3000);
+    start_feed(1, case_m + 2);
+    wait_window(3, 9000);
+    wait_edges(1100);
+    expect_count(2, capacity(), "800 bursts");
+    cfg_expect(ADDR_OVRN, 32'hffffffff, 32'h1, "OVRN with 800 open bursts");
+    // dispatch disabled: the sweep queues no job, so no window closes with jobs waiting
+    cfg_write(8'h01, 32'h0);
+    wait_edges(2100);
+    cfg_write(ADDR_OVRN, 32'h1);
+    wait_edges(2100);
+    cfg_expect(ADDR_OVRN, 32'hffffffff, 32'h0, "OVRN with 800 open bursts and dispatch disabled");
+    cfg_write(8'h01, 32'h1);
+
+    // A clear at edge w against the set at edge S = c+3 of a window that closes in clock c:
+    // the flag reads 1 after w <= S and 0 after w > S. out_ready stays low, so every window closes with jobs waiting.
+    start_epoch("tones");
+    for (int k = 0; k < 40; k++) push_report(0, ids[k], 16'(rnd_range(0, 1023)), 0);
+    drain_reports(300);
+    ready_mode = 0;
+    start_feed(1, 28);
+    for (int attempt = 0; attempt < 20; attempt++) begin
+      window = attempt + 4;
+      while (n_acc <= sample_of(window + 1, 1017)) @(posedge clk_core);
+      set_edge = emit_edge(window + 1, 1017) + 3;
+      @(negedge clk_cfg);
+      while (edge_no + 5 < set_edge - 1 - attempt % 4) @(negedge clk_cfg);
+      cfg_write_now(ADDR_OVRN, 32'h1, write_edge);
+      lag = int'(write_edge - set_edge);
+      seen[lag] = 1;
+      cfg_read(ADDR_OVRN, rdata);
+      if (rdata !== ((lag <= 0) ? 32'h1 : 32'h0))
+        fail($sformatf("overrun: clear at edge S%s%0d reads OVRN %h", lag < 0 ? "" : "+", lag, rdata));
+    end
+    $display("overrun: clears at edges %p relative to the set", seen);
+    if (!seen.exists(0) || !seen.exists(1)) fail("overrun: clears at S and at S+1 were not both reached");
+
+    // reset of each domain alone
+    feed_mode = 0;
+    wait_edges(200);
+    set_margin(9);
+    rst_ft_n = 1'b0;
+    #(160.0);
+    rst_ft_n = 1'b1;
+    rst_cfg_n = 1'b0;
+    #(160.0);
+    rst_cfg_n = 1'b1;
+    wait_edges(20);
+    cfg_expect(ADDR_HYST, 32'hffffffff, 32'h9, "HYST after rst_ft_n and rst_cfg_n alone");
+    cfg_expect(ADDR_OVRN, 32'hffffffff, 32'h1, "OVRN after rst_ft_n and rst_cfg_n alone");
+    ready_mode = 1;
+    core_reset(160.0);
+    wait_ready();
+    cfg_expect(ADDR_HYST, 32'hffffffff, 32'h0, "HYST after rst_core_n alone");
+    cfg_expect(ADDR_OVRN, 32'hffffffff, 32'h0, "OVRN after rst_core_n alone");
+  endtask
+
   // RUN
   initial begin
     real watchdog_ns;
@@ -1851,6 +2313,8 @@
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
     if (!$value$plusargs("period_ns=%f", core_half)) core_half = 9.615;
+    if (!$value$plusargs("margin=%d", run_margin)) run_margin = 0;
+    if (!$value$plusargs("eco=%s", eco_name)) eco_name = "";
     core_half = core_half / 2.0;
     rng_state = 32'h9e3779b9 ^ 32'(seed * 7919 + 17);
     void'(rnd());
@@ -1908,6 +2372,18 @@
       "gaps": test_gaps();
       default: fail({"unknown test ", test_name});
     endcase
+    // An ECO test follows the base test of its run, from a core reset of its own
+    if (eco_name != "") begin
+      run_margin = 0;
+      ready_mode = 1;
+      case (eco_name)
+        "hyst": test_hyst();
+        "hystsweep": test_hystsweep();
+        "inflight": test_inflight();
+        "overrun": test_overrun();
+        default: fail({"unknown ECO test ", eco_name});
+      endcase
+    end
     if (ft_checked < 100) fail("feed-through checked on fewer than 100 clk_ft edges");
     if (test_name != "cfgreset" && total_beats == 0) fail("no beat was checked");
     $display("checked %0d beats, %0d reports, %0d feed-through edges", total_beats, n_rpt_acc, ft_checked);
