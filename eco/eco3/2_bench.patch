--- a/design.json
+++ b/design.json
@@ -83,7 +83,7 @@
       "+test=reports +margin=7",
       "+test=slew +seed=3 +margin=3",
       "+test=sets +margin=11",
-      "+test=backpressure",
+      "+test=backpressure +eco=dispatch",
       "+test=input +eco=inflight",
       "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
       "+test=cfgreset",
--- a/tb/gibsons_chan_tb.sv
+++ b/tb/gibsons_chan_tb.sv
@@ -166,6 +166,12 @@
   int hyst_margin = 0;              // margin that the reference applies
   int run_margin = 0;               // +margin: HYST written at each epoch start
   string eco_name;
+  // ID[15:8]: 0x03 in the third revision; +revision=2 runs this bench on the ECO revision's RTL
+  int id_revision = 3;
+
+  function automatic logic [23:0] id_high();
+    return {16'h4743, 8'(id_revision)};
+  endfunction
 
   // ENTRY ARITHMETIC
   function automatic int sext8(logic [7:0] value);
@@ -303,6 +309,9 @@
   int last_beat_m [0:1023];
   int last_beat_base [0:1023];
   int max_first = -1;
+  // Jobs of windows this far below the newest block with a beat are forgotten. The dispatch test holds results
+  // across several windows with out_ready low, so it keeps them longer.
+  int job_keep = 2;
   int forced_visit = -1;
   longint total_beats = 0;
 
@@ -438,7 +447,7 @@
     foreach (hyps[id][i]) begin
       while (hyps[id][i].next_visit <= forced_visit) apply_visit(hyps[id][i]);
       for (int j = hyps[id][i].jobs.size() - 1; j >= 0; j--)
-        if (hyps[id][i].jobs[j].window <= max_first - 2) hyps[id][i].jobs.delete(j);
+        if (hyps[id][i].jobs[j].window <= max_first - job_keep) hyps[id][i].jobs.delete(j);
     end
   endfunction
 
@@ -780,6 +789,7 @@
     // output ready
     if (ready_mode == 1) next_out_ready = 1'b1;
     else if (ready_mode == 0) next_out_ready = 1'b0;
+    else if (ready_mode == 3) next_out_ready = !dsp_low_at(edge_no);
     else next_out_ready = rnd_range(1, 100) <= ready_pct;
   end
 
@@ -918,7 +928,7 @@
   task automatic read_lanes();
     logic [31:0] rdata;
     cfg_read(8'h00, rdata);
-    if (rdata[31:8] !== 24'h474302) fail($sformatf("ID reads %h", rdata));
+    if (rdata[31:8] !== id_high()) fail($sformatf("ID reads %h, expected revision %0d", rdata, id_revision));
     n_lanes = int'(rdata[7:0]);
     if (n_lanes < 2 || n_lanes > 7) begin
       fail($sformatf("ID gives N_LANES %0d, outside 2 to 7", n_lanes));
@@ -1606,7 +1616,7 @@
     rst_cfg_n = 1'b1;
     for (int n = 0; n < 40 && cfg_ack !== 1'b1; n++) @(posedge clk_cfg);
     if (cfg_ack !== 1'b1) fail("resets: a read held across rst_cfg_n was not acknowledged again");
-    else if (cfg_rdata[31:8] !== 24'h474302) fail($sformatf("resets: read held across rst_cfg_n returns %h", cfg_rdata));
+    else if (cfg_rdata[31:8] !== id_high()) fail($sformatf("resets: read held across rst_cfg_n returns %h", cfg_rdata));
     @(negedge clk_cfg);
     cfg_req = 1'b0;
     for (int n = 0; n < 40 && cfg_ack === 1'b1; n++) @(posedge clk_cfg);
@@ -1661,7 +1671,7 @@
     join
     wait_ready();
     write_coefs();
-    cfg_expect(8'h00, 32'hffffff00, 32'h47430200, "ID after all resets");
+    cfg_expect(8'h00, 32'hffffff00, {id_high(), 8'h00}, "ID after all resets");
     reopen(48, ids);
     wait_window(2, 9000);
     wait_window(3, 3000);
@@ -1699,7 +1709,7 @@
             end
           end
         join
-        if (addr == 8'h00 && rdata[31:8] !== 24'h474302)
+        if (addr == 8'h00 && rdata[31:8] !== id_high())
           fail($sformatf("cfg reset at cycle %0d: ID reads %h", k, rdata));
         if (addr == 8'h08 && rdata[15:0] !== 16'h1234 && rdata[15:0] !== 16'h7fff)
           fail($sformatf("cfg reset at cycle %0d: COEF0 reads %h", k, rdata));
@@ -1745,7 +1755,7 @@
     end
     cfg_write(ADDR_HYST, 32'h0);
     cfg_write(8'h00, 32'h0);
-    cfg_expect(8'h00, 32'hffffffff, 32'h47430200 | 32'(n_lanes), "ID after a write, revision 0x02");
+    cfg_expect(8'h00, 32'hffffffff, {id_high(), 8'(n_lanes)}, $sformatf("ID after a write, revision %0d", id_revision));
     cfg_expect(8'h3f, 32'hffffffff, 32'h0, "unlisted address");
   endtask
 
@@ -2306,6 +2316,351 @@
     cfg_expect(ADDR_OVRN, 32'hffffffff, 32'h0, "OVRN after rst_core_n alone");
   endtask
 
+  // WORK-CONSERVING DISPATCH (third revision)
+  // tests/cases/dispatch/patterns.txt gives out_ready schedules in clocks of each window: clock k of window m is the
+  // clock that starts at core edge O(m) + k, where O(m) = t_last[m+1] + T_OPEN is the clock that emits position 0 of
+  // spectrum m+1. At a full feed O(m) = S0 + 1024 m + 2098, with S0 the edge that accepts the epoch's first sample.
+  // A lane starts a job of window m up to clock 1016, and the flush follows in clock 1018.
+  localparam int DSP_SPECS = 4;
+  localparam int DSP_MAX_WINDOWS = 8;
+  bit dsp_armed = 1'b0;
+  int dsp_windows = 0;
+  int dsp_specs = 0;
+  int dsp_spec [0:4*DSP_SPECS-1];        // {first, last, low, period} per part; period 0: low in every clock
+
+  function automatic longint dsp_open_clock(int m);
+    return acc_edge[0] + 64'(1024 * m + 2098);
+  endfunction
+
+  function automatic bit dsp_low_at(longint clock);
+    longint rel;
+    int window;
+    int k;
+    if (!dsp_armed || n_acc == 0) return 1'b0;
+    if (clock < dsp_open_clock(1)) return 1'b0;
+    rel = clock - dsp_open_clock(1);
+    window = int'(rel / 1024) + 1;
+    if (window > dsp_windows) return 1'b0;
+    k = int'(rel % 1024);
+    for (int s = 0; s < dsp_specs; s++) begin
+      if (k >= dsp_spec[4 * s] && k <= dsp_spec[4 * s + 1]) begin
+        if (dsp_spec[4 * s + 3] == 0) return 1'b1;
+        if ((k - dsp_spec[4 * s]) % dsp_spec[4 * s + 3] < dsp_spec[4 * s + 2]) return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+`ifdef DISPATCH_PROBE
+  // WHITE-BOX DISPATCH PROBE
+  // Reads chan_dispatch and chan_lane registers that the ECO revision and the third revision both have; a lane is full
+  // when its owed count is 5. Sign-off's bench does not define DISPATCH_PROBE, since it keeps the bench at the ports.
+  localparam int PROBE_LANES = 6;
+  logic [2:0] probe_owed [PROBE_LANES];
+  for (genvar lane = 0; lane < PROBE_LANES; lane++) begin : g_probe
+    assign probe_owed[lane] = dut.g_lane[lane].u_lane.owed;
+  end
+  bit probe_on = 1'b0;
+  bit probe_have_prev = 1'b0;
+  bit [PROBE_LANES-1:0] probe_prev_free;
+  bit [PROBE_LANES-1:0] probe_prev_full;
+  bit [PROBE_LANES-1:0] probe_prev_next;
+  bit probe_prev_flush;
+  bit probe_prev_candidate;
+  bit probe_prev_open;
+  int probe_run = 0;
+  longint probe_last_event = -1;
+  longint probe_last_open = -1;
+  longint probe_arrival [0:1023];
+  int probe_events = 0;
+  int probe_idle_clocks = 0;
+  int probe_full_fills = 0;             // fills into a full lane while a lane was free
+  int probe_full_loads = 0;             // loads into a full lane's empty register with no lane free
+  int probe_drop [0:31];
+  int probe_window = 0;                 // the window whose jobs the next-job registers hold
+  int probe_idle_drop [0:31];
+
+  function automatic void probe_clear();
+    probe_have_prev = 1'b0;
+    probe_run = 0;
+    probe_last_event = -1;
+    probe_last_open = -1;
+    probe_events = 0;
+    probe_idle_clocks = 0;
+    probe_full_fills = 0;
+    probe_full_loads = 0;
+    probe_window = 0;
+    for (int m = 0; m < 32; m++) begin
+      probe_drop[m] = 0;
+      probe_idle_drop[m] = 0;
+    end
+    for (int id = 0; id < 1024; id++) probe_arrival[id] = NEVER;
+  endfunction
+
+  // Called just after each core edge with the state of the clock that starts there.
+  function automatic void probe_step();
+    longint clock;
+    bit [PROBE_LANES-1:0] next_valid;
+    bit [PROBE_LANES-1:0] full;
+    bit [PROBE_LANES-1:0] free;
+    bit [PROBE_LANES-1:0] stuck;
+    bit parity;
+    bit queue_wait;
+    bit flush;
+    bit open;
+    int window;
+    int id;
+    int slots;
+    // Run 1 ps after the edge: the registers then hold the state of clock edge_no, which starts at this edge.
+    clock = edge_no;
+    slots = $bits(dut.u_dispatch.slot_valid);
+    next_valid = dut.u_dispatch.next_valid;
+    for (int lane = 0; lane < PROBE_LANES; lane++) full[lane] = probe_owed[lane] == 3'd5;
+    free = ~next_valid & ~full;
+    stuck = next_valid & full;
+    parity = dut.u_dispatch.current_parity;
+    flush = dut.u_dispatch.flush;
+    open = dut.u_dispatch.start_open;
+    queue_wait = 1'b0;
+    for (int slot = 0; slot < slots; slot++)
+      if (dut.u_dispatch.slot_valid[slot] && dut.u_dispatch.slot_parity[slot] == parity) queue_wait = 1'b1;
+    if (dut.u_dispatch.job_in) probe_arrival[dut.u_dispatch.job_id] = clock;
+    // A job that finds the queue full is dropped at once: a job of the open window, or of the next one
+    if (dut.u_dispatch.drop) begin
+      window = probe_window + (dut.u_dispatch.job_next ? 1 : 0);
+      if (window >= 1 && window < 32) probe_drop[window]++;
+    end
+    if (open) probe_last_open = clock;
+    // The clock before this one: a fill into a free lane, a fill into a full lane, or a free lane left idle
+    if (probe_have_prev && !probe_prev_flush) begin
+      if (probe_prev_free != '0) probe_full_fills += $countones(~probe_prev_next & probe_prev_full & next_valid);
+      else probe_full_loads += $countones(~probe_prev_next & probe_prev_full & next_valid);
+      if (probe_prev_candidate && (probe_prev_free & next_valid) == '0) begin
+        probe_idle_clocks++;
+        probe_run++;
+        if (probe_run == 2) begin
+          probe_events++;
+          probe_last_event = clock - 1;
+        end else if (probe_run > 2) begin
+          probe_last_event = clock - 1;
+        end
+      end else begin
+        probe_run = 0;
+      end
+    end
+    // The flush drops the jobs of the closing window that still wait
+    if (flush) begin
+      window = int'((clock - 1018 - dsp_open_clock(1)) / 1024) + 1;
+      if (dsp_armed && (clock - 1018 - dsp_open_clock(1)) % 1024 != 0)
+        fail($sformatf("dispatch probe: flush in clock %0d, not in clock 1018 of a window", clock));
+      else if (dsp_armed && probe_last_open != clock - 2)
+        fail($sformatf("dispatch probe: last start clock %0d of window %0d, expected %0d", probe_last_open, window, clock - 2));
+      if (window >= 1 && window < 32) begin
+        for (int lane = 0; lane < PROBE_LANES; lane++) begin
+          if (next_valid[lane]) begin
+            id = int'(dut.u_dispatch.next_id[lane]);
+            probe_drop[window]++;
+            if (probe_last_event >= 0 && probe_arrival[id] <= probe_last_event) probe_idle_drop[window]++;
+          end
+        end
+        for (int slot = 0; slot < slots; slot++) begin
+          if (dut.u_dispatch.slot_valid[slot] && dut.u_dispatch.slot_parity[slot] == parity) begin
+            id = int'(dut.u_dispatch.slot_id[slot]);
+            probe_drop[window]++;
+            if (probe_last_event >= 0 && probe_arrival[id] <= probe_last_event) probe_idle_drop[window]++;
+          end
+        end
+      end
+      probe_last_event = -1;
+      probe_run = 0;
+      probe_window = window + 1;
+    end
+    probe_prev_candidate = open && !flush && free != '0 && (stuck != '0 || queue_wait);
+    probe_prev_free = free;
+    probe_prev_full = full;
+    probe_prev_next = next_valid;
+    probe_prev_flush = flush;
+    probe_have_prev = 1'b1;
+  endfunction
+
+  always @(posedge clk_core) begin
+    #0.001;
+    if (probe_on && core_active) probe_step();
+  end
+`endif
+
+  function automatic void split_words(string line, ref string words[$]);
+    string word;
+    words.delete();
+    word = "";
+    for (int c = 0; c < line.len(); c++) begin
+      if (line[c] == " " || line[c] == "\t" || line[c] == "\n" || line[c] == "\r") begin
+        if (word.len() > 0) words.push_back(word);
+        word = "";
+      end else begin
+        word = {word, string'(line[c])};
+      end
+    end
+    if (word.len() > 0) words.push_back(word);
+  endfunction
+
+  // Splits "a,b,c" into numbers; a word that is not a number gives -1.
+  function automatic void split_list(string text, ref int values[$]);
+    int value;
+    bit digits;
+    values.delete();
+    value = 0;
+    digits = 1'b0;
+    for (int c = 0; c <= text.len(); c++) begin
+      if (c == text.len() || text[c] == ",") begin
+        values.push_back(digits ? value : -1);
+        value = 0;
+        digits = 1'b0;
+      end else if (text[c] >= "0" && text[c] <= "9" && value >= 0) begin
+        value = 10 * value + int'(text[c] - "0");
+        digits = 1'b1;
+      end else begin
+        value = -1;
+      end
+    end
+    if (text.len() == 0) values.delete();
+  endfunction
+
+  // Reads tests/cases/dispatch/patterns.txt and runs each pattern from a core reset of its own.
+  task automatic test_dispatch();
+    int fd;
+    string line;
+    string name;
+    int first_id;
+    int id_step;
+    int id_count;
+    int fields;
+    int values [0:4 + 4 * DSP_SPECS - 1];
+    int patterns;
+    int dropped;
+    int window_drop [1:DSP_MAX_WINDOWS];
+    string per_window;
+    string idle_text;
+    string words[$];
+    string expect_text;
+    int expected[$];
+    longint done_clock;
+    fd = $fopen({case_dir, "/dispatch/patterns.txt"}, "r");
+    if (fd == 0) begin
+      fail({"case file missing: ", case_dir, "/dispatch/patterns.txt"});
+      return;
+    end
+    patterns = 0;
+    while ($fgets(line, fd) > 0) begin
+      split_words(line, words);
+      if (words.size() == 0 || words[0].substr(0, 0) == "#") continue;
+      // expect=D1,...,Dn: the drops per window that the work-conserving rule gives (model/chan_model.py, Dispatch)
+      expect_text = "";
+      for (int i = words.size() - 1; i > 0; i--) begin
+        if (words[i].len() > 7 && words[i].substr(0, 6) == "expect=") begin
+          expect_text = words[i].substr(7, words[i].len() - 1);
+          words.delete(i);
+        end
+      end
+      fields = words.size();
+      name = words[0];
+      for (int i = 0; i < 4 + 4 * DSP_SPECS; i++) values[i] = (i + 1 < fields) ? words[i + 1].atoi() : -1;
+      for (int i = 1; i < fields; i++)
+        foreach (words[i][c]) if (words[i][c] < "0" || words[i][c] > "9") fields = -1;
+      if (fields < 9 || (fields - 5) % 4 != 0 || fields > 5 + 4 * DSP_SPECS) begin
+        fail({"dispatch: pattern line not understood: ", line});
+        continue;
+      end
+      first_id = values[0];
+      id_step = values[1];
+      id_count = values[2];
+      dsp_windows = values[3];
+      dsp_specs = (fields - 5) / 4;
+      if (dsp_windows < 1 || dsp_windows > DSP_MAX_WINDOWS || id_count < 1 || id_count > 1024) begin
+        fail({"dispatch: pattern out of range: ", line});
+        continue;
+      end
+      for (int i = 0; i < 4 * dsp_specs; i++) dsp_spec[i] = values[4 + i];
+      split_list(expect_text, expected);
+      if (expected.size() != dsp_windows) begin
+        fail($sformatf("dispatch %s: expect= gives %0d counts for %0d windows", name, expected.size(), dsp_windows));
+        continue;
+      end
+      patterns++;
+
+      start_epoch("tones");
+      read_lanes();
+      for (int k = 0; k < id_count; k++) push_report(0, (first_id + k * id_step) % 1024, 16'((37 * k + 11) % 1024), 0);
+      drain_reports(100 + 4 * id_count);
+`ifdef DISPATCH_PROBE
+      probe_clear();
+      probe_on = 1'b1;
+`endif
+      dsp_armed = 1'b1;
+      job_keep = dsp_windows + 2;
+      ready_mode = 3;
+      start_feed(1, dsp_windows + 3);
+      wait_blocks(dsp_windows + 2, 4000 + 1024 * dsp_windows);
+      done_clock = dsp_open_clock(dsp_windows) + 1024 + 400;
+      wait_until_edge(done_clock);
+      ready_mode = 1;
+      dsp_armed = 1'b0;
+      job_keep = 2;
+`ifdef DISPATCH_PROBE
+      probe_on = 1'b0;
+`endif
+      dropped = 0;
+      per_window = "";
+      for (int m = 1; m <= dsp_windows; m++) begin
+        if (t_last[m + 1] + T_OPEN != dsp_open_clock(m))
+          fail($sformatf("dispatch %s: window %0d opens in clock %0d, the full feed gives %0d", name, m,
+                         t_last[m + 1] + T_OPEN, dsp_open_clock(m)));
+        if (beat_count[m] > id_count) fail($sformatf("dispatch %s: block %0d has %0d beats", name, m, beat_count[m]));
+        window_drop[m] = id_count - beat_count[m];
+        if (window_drop[m] > expected[m - 1])
+          fail($sformatf("dispatch %s: window %0d dropped %0d jobs, more than the %0d of the work-conserving rule",
+                         name, m, window_drop[m], expected[m - 1]));
+        else if (window_drop[m] < expected[m - 1])
+          fail($sformatf("dispatch %s: window %0d dropped %0d jobs, fewer than the %0d of the work-conserving rule",
+                         name, m, window_drop[m], expected[m - 1]));
+        dropped += window_drop[m];
+        per_window = {per_window, (m == 1) ? "" : ",", $sformatf("%0d", window_drop[m])};
+      end
+      idle_text = "idle_drops=n/a probe=off";
+`ifdef DISPATCH_PROBE
+      begin
+        int idle_drops;
+        string idle_window;
+        idle_drops = 0;
+        idle_window = "";
+        for (int m = 1; m <= dsp_windows; m++) begin
+          idle_drops += probe_idle_drop[m];
+          idle_window = {idle_window, (m == 1) ? "" : ",", $sformatf("%0d", probe_idle_drop[m])};
+          if (probe_drop[m] != window_drop[m])
+            fail($sformatf("dispatch %s: window %0d: the probe saw %0d jobs dropped, at the flush or by a full queue, and the port %0d beats missing",
+                           name, m, probe_drop[m], window_drop[m]));
+        end
+        idle_text = $sformatf("idle_drops=%0d idle_window=%s idle_events=%0d idle_clocks=%0d full_fills=%0d full_loads=%0d probe=on",
+                              idle_drops, idle_window, probe_events, probe_idle_clocks, probe_full_fills, probe_full_loads);
+        if (idle_drops > 0)
+          fail($sformatf("dispatch %s: %0d dropped jobs waited while a free lane stood idle", name, idle_drops));
+        // The rule fills a free lane in every clock in which a job of the open window waits (doc/plan.rst,
+        // Work-conserving dispatch), so even a job that later starts never waits a clock beside a free lane.
+        if (probe_idle_clocks > 0)
+          fail($sformatf("dispatch %s: in %0d clocks a free lane stood idle while a job waited (%0d runs of 2 or more)",
+                         name, probe_idle_clocks, probe_events));
+        if (probe_full_fills > 0)
+          fail($sformatf("dispatch %s: %0d jobs filled the next-job register of a full lane while a lane was free",
+                         name, probe_full_fills));
+      end
+`endif
+      $display("DISPATCH pattern=%s windows=%0d dropped=%0d dropped_window=%s %s revision=%0d",
+               name, dsp_windows, dropped, per_window, idle_text, id_revision);
+    end
+    $fclose(fd);
+    if (patterns < 3) fail($sformatf("dispatch: %0d patterns read, at least 3 expected", patterns));
+  endtask
+
   // RUN
   initial begin
     real watchdog_ns;
@@ -2315,6 +2670,7 @@
     if (!$value$plusargs("period_ns=%f", core_half)) core_half = 9.615;
     if (!$value$plusargs("margin=%d", run_margin)) run_margin = 0;
     if (!$value$plusargs("eco=%s", eco_name)) eco_name = "";
+    if (!$value$plusargs("revision=%d", id_revision)) id_revision = 3;
     core_half = core_half / 2.0;
     rng_state = 32'h9e3779b9 ^ 32'(seed * 7919 + 17);
     void'(rnd());
@@ -2381,6 +2737,7 @@
         "hystsweep": test_hystsweep();
         "inflight": test_inflight();
         "overrun": test_overrun();
+        "dispatch": test_dispatch();
         default: fail({"unknown ECO test ", eco_name});
       endcase
     end
