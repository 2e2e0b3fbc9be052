module gibsons_chan_tb;

  // PORT LATENCIES
  // A lane started in clock t shows its beat on out_valid in clock t+27, so
  // the beat is first sampled at edge t+28 when nothing waits in the output.
  localparam int F_LANE = 28;
  // Position 0 of spectrum m+1, the first clock of window m, leaves the
  // transform 52 clocks after the edge that accepts the last sample of block m+1.
  localparam int T_OPEN = 52;
  // The sweep of window m starts 47 positions before the window opens, and a
  // position reaches its job's E3 7 clocks after it is emitted.
  localparam int SWEEP_LEAD = 47;
  localparam int SWEEP_E3 = 7;
  localparam int LONG_GAP = 1024;

  // With out_ready high a result waits at most for the 4 FIFO entries ahead of
  // it and for one result of each other lane, since the FIFO takes lanes
  // round-robin and leaves one beat per clock.
  localparam int FIFO_DEPTH = 4;
  // A backlog left by out_ready low drains within one window.
  localparam int READY_SETTLE = 1024;
  // A lane holds at most 5 results, one held and 4 started within the lane's
  // latency, so a result behind 4 older ones in its lane is taken within 5
  // round-robin turns of every lane, after the FIFO's 4 entries.
  localparam int LANE_RESULTS = 5;

  localparam longint NEVER = 64'h3fffffffffffffff;
  localparam int HYP_MAX = 256;
  localparam int WIN_MAX = 15;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_ft = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ft_n = 1'b1;
  logic rst_cfg_n = 1'b1;

  real core_half;
  real ft_half = 5.0;
  real cfg_half = 20.0;
  real core_phase;
  real ft_phase;
  real cfg_phase;

  // PORTS
  logic         smp_valid = 1'b0;
  logic [31:0]  smp_data = '0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         rpt_valid = 1'b0;
  logic [27:0]  rpt_data = '0;
  logic         rpt_ready;
  logic         out_valid;
  logic [143:0] out_data;
  logic         out_ready = 1'b0;
  logic [128:0] ft_in = '0;
  logic [128:0] ft_out;
  logic [7:0]   scan_out;

  gibsons_chan dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg   (clk_cfg),
    .rst_cfg_n (rst_cfg_n),
    .clk_ft    (clk_ft),
    .rst_ft_n  (rst_ft_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .rpt_ready (rpt_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready),
    .ft_in     (ft_in),
    .ft_out    (ft_out),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // RUN SETTINGS
  string test_name;
  string case_dir;
  int seed;
  int fails = 0;
  int n_lanes = 0;
  logic [31:0] rng_state;

  function automatic logic [31:0] rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  // CASE DATA
  string case_name;
  int case_m = 0;
  int n_samples = 0;
  logic [31:0]  samples [0:16383];
  logic [127:0] win [0:WIN_MAX*1024-1];
  logic [15:0]  case_coef [0:7];

  task automatic load_case(string name);
    string dir;
    int fd;
    logic [127:0] lines [0:1023];
    logic [31:0] words [0:7];
    dir = {case_dir, "/", name};
    case_name = name;
    fd = $fopen({dir, "/samples.hex"}, "r");
    if (fd == 0) begin
      fail({"case file missing: ", dir, "/samples.hex"});
      case_m = 0;
      return;
    end
    $fclose(fd);
    case_m = 0;
    for (int m = 1; m <= WIN_MAX; m++) begin
      fd = $fopen($sformatf("%s/windows_%0d.hex", dir, m), "r");
      if (fd == 0) break;
      $fclose(fd);
      $readmemh($sformatf("%s/windows_%0d.hex", dir, m), lines);
      for (int b = 0; b < 1024; b++) win[(m - 1) * 1024 + b] = lines[b];
      case_m = m;
    end
    if (case_m < 2) fail({"case has fewer than 2 window files: ", dir});
    n_samples = (case_m + 1) * 512;
    $readmemh({dir, "/samples.hex"}, samples, 0, n_samples - 1);
    fd = $fopen({dir, "/coef.hex"}, "r");
    if (fd == 0) begin
      fail({"case file missing: ", dir, "/coef.hex"});
      for (int i = 0; i < 8; i++) case_coef[i] = 16'h7fff;
    end else begin
      $fclose(fd);
      $readmemh({dir, "/coef.hex"}, words);
      for (int i = 0; i < 8; i++) case_coef[i] = words[i][15:0];
    end
    $display("case %s: spectra 1..%0d, %0d samples", name, case_m, n_samples);
  endtask

  function automatic logic [127:0] window_line(int m, int base);
    return win[(m - 1) * 1024 + base];
  endfunction

  // ENTRY ARITHMETIC
  function automatic int sext8(logic [7:0] value);
    return int'($signed(value));
  endfunction

  function automatic logic [31:0] step_entry(logic [31:0] entry, int addend);
    int sum;
    int center;
    sum = int'($signed(entry[22:10])) + addend;
    if (sum > 4095) sum = 4095;
    if (sum < -4096) sum = -4096;
    center = int'(entry[9:0]);
    if (sum >= 2048) begin
      center = (center + 1) % 1024;
      sum = sum - 4096;
    end else if (sum < -2048) begin
      center = (center + 1023) % 1024;
      sum = sum + 4096;
    end
    return {entry[31:23], sum[12:0], center[9:0]};
  endfunction

  function automatic int base_of(logic [31:0] entry);
    return (int'(entry[9:0]) + 1020) % 1024;
  endfunction

  function automatic logic [31:0] report_result(logic [31:0] entry, int op, logic [15:0] arg);
    logic [31:0] result;
    result = entry;
    case (op)
      0: result = {1'b1, 8'h00, 13'h0000, arg[9:0]};
      1: begin
        result[30:23] = arg[15:8];
        result = step_entry(result, 16 * sext8(arg[7:0]));
      end
      2: result = 32'h0;
      default: result = entry;
    endcase
    return result;
  endfunction

  function automatic int id_at_step(int rotation, int step);
    return 2 * ((317 * (step / 2) + rotation) % 512) + (step % 2);
  endfunction

  // TRACKER REFERENCE
  // Each id keeps every history that the ports still allow: the order of its
  // reports against the sweep's visits, and the bases its pending jobs may carry.
  class job_c;
    int window;
    bit cancelled;
    int base[$];
    longint made[$];
    longint gone[$];

    function job_c clone();
      job_c copy;
      copy = new();
      copy.window = window;
      copy.cancelled = cancelled;
      copy.base = base;
      copy.made = made;
      copy.gone = gone;
      return copy;
    endfunction
  endclass

  class hyp_c;
    logic [31:0] entry;
    int next_visit;
    job_c jobs[$];

    function hyp_c clone();
      hyp_c copy;
      copy = new();
      copy.entry = entry;
      copy.next_visit = next_visit;
      foreach (jobs[i]) copy.jobs.push_back(jobs[i].clone());
      return copy;
    endfunction

  endclass

  hyp_c hyps [0:1023][$];
  longint last_report_time [0:1023];
  logic [31:0] before_report [0:1023][$];
  int watch_id = -1;
  logic [31:0] watch_set[$];

  // CORE STATE SEEN AT THE PORTS
  longint edge_no = 0;
  int core_rel = 0;
  bit core_active = 1'b0;
  int epoch = 0;
  longint epoch_edge = 0;

  int feed_mode = 0;
  int feed_limit = 0;
  int feed_gap_max = 0;
  int feed_error_pct = 0;
  int feed_gap_pct = 0;
  int hold_at[$];
  int long_gaps = 0;
  longint acc_edge [0:16383];
  int n_acc = 0;
  bit prev_acc = 1'b0;
  int gap_left = 0;
  int burst_left = 0;
  int nblk = 0;
  longint t_last [0:31];
  int exp_drops = 0;
  int injected_drops = 0;

  typedef struct {
    logic [27:0] data;
    longint not_before;
  } report_t;
  report_t rq[$];
  longint last_rpt_acc = -10;
  longint rpt_acc_edge [$];
  int n_rpt_acc = 0;
  int exp_badops = 0;
  longint ready_rise_edge = -1;
  bit core_ready_seen = 1'b0;
  int slot_holds = 0;

  int ready_mode = 1;
  int ready_pct = 100;

  int beat_count [0:31];
  longint first_beat [0:31];
  bit first_seen [0:31];
  bit [1023:0] seen [0:31];
  int first_ids [0:31][$];
  longint last_beat_time [0:1023];
  int last_beat_m [0:1023];
  int last_beat_base [0:1023];
  int max_first = -1;
  int forced_visit = -1;
  longint total_beats = 0;

  bit hold_prev = 1'b0;
  logic [143:0] hold_data;
  longint ready_low_edge = 0;
  int close_window = 1;
  longint beats_at_close [0:31];
  int worst_lag = 0;
  int strict_beats = 0;

  bit open_now [0:1023];
  bit checks_on = 1'b0;
  logic [7:0] cur_slew [0:1023];

  function automatic void fail(string message);
    fails++;
    if (fails <= 25)
      $display("BENCH FAIL: %s (time %0t, core edge %0d, test %s)", message, $realtime, edge_no, test_name);
    if (fails == 25)
      $display("BENCH FAIL: further failures not printed");
  endfunction

  function automatic void shuffle_ids(ref int ids[$]);
    int other;
    int keep;
    for (int i = ids.size() - 1; i > 0; i--) begin
      other = rnd_range(0, i);
      keep = ids[i];
      ids[i] = ids[other];
      ids[other] = keep;
    end
  endfunction

  function automatic void epoch_reset();
    hyp_c first;
    hyp_c second;
    epoch++;
    n_acc = 0;
    prev_acc = 1'b0;
    gap_left = 0;
    burst_left = 0;
    nblk = 0;
    exp_drops = 0;
    exp_badops = 0;
    hold_at.delete();
    long_gaps = 0;
    core_ready_seen = 1'b0;
    ready_rise_edge = -1;
    max_first = -1;
    forced_visit = -1;
    hold_prev = 1'b0;
    ready_low_edge = edge_no;
    close_window = 1;
    for (int m = 0; m < 32; m++) begin
      beat_count[m] = 0;
      first_beat[m] = 0;
      first_seen[m] = 1'b0;
      seen[m] = '0;
      first_ids[m].delete();
      t_last[m] = NEVER;
    end
    for (int id = 0; id < 1024; id++) begin
      hyps[id].delete();
      // the discarded spectrum's sweep may or may not add slews
      first = new();
      first.entry = 32'h0;
      first.next_visit = 0;
      second = new();
      second.entry = 32'h0;
      second.next_visit = 1;
      hyps[id].push_back(first);
      hyps[id].push_back(second);
      last_report_time[id] = -100;
      before_report[id].delete();
      last_beat_time[id] = -1;
      last_beat_m[id] = -1;
      last_beat_base[id] = -1;
      open_now[id] = 1'b0;
      cur_slew[id] = 8'h00;
    end
  endfunction

  function automatic bit visit_enabled(int m, longint at_edge);
    if (m >= nblk) return 1'b0;
    return t_last[m] <= at_edge + 4;
  endfunction

  function automatic bit window_live(int m, longint at_edge);
    if (m + 1 > 31) return 1'b1;
    return !(first_seen[m + 1] && first_beat[m + 1] < at_edge);
  endfunction

  function automatic void apply_visit(hyp_c h);
    logic [31:0] entry;
    job_c job;
    entry = h.entry;
    if (entry[31]) begin
      entry = step_entry(entry, sext8(entry[30:23]));
      h.entry = entry;
      if (h.next_visit >= 1) begin
        job = new();
        job.window = h.next_visit;
        job.cancelled = 1'b0;
        job.base.push_back(base_of(entry));
        job.made.push_back(-1);
        job.gone.push_back(NEVER);
        h.jobs.push_back(job);
      end
    end
    h.next_visit++;
  endfunction

  function automatic void apply_report(hyp_c h, int op, logic [15:0] arg, longint at_edge);
    h.entry = report_result(h.entry, op, arg);
    if (op > 2) return;
    foreach (h.jobs[i]) begin
      if (!h.jobs[i].cancelled && window_live(h.jobs[i].window, at_edge)) begin
        h.jobs[i].gone[h.jobs[i].gone.size() - 1] = at_edge;
        if (op == 2) begin
          h.jobs[i].cancelled = 1'b1;
        end else begin
          h.jobs[i].base.push_back(base_of(h.entry));
          h.jobs[i].made.push_back(at_edge);
          h.jobs[i].gone.push_back(NEVER);
        end
      end
    end
  endfunction

  function automatic void catch_up(int id);
    foreach (hyps[id][i]) begin
      while (hyps[id][i].next_visit <= forced_visit) apply_visit(hyps[id][i]);
      for (int j = hyps[id][i].jobs.size() - 1; j >= 0; j--)
        if (hyps[id][i].jobs[j].window <= max_first - 2) hyps[id][i].jobs.delete(j);
    end
  endfunction

  // Histories that reach the same entry merge; their jobs keep every base
  // either history allows.
  function automatic void merge_jobs(hyp_c kept, hyp_c other);
    int found;
    bit known;
    foreach (other.jobs[j]) begin
      found = -1;
      foreach (kept.jobs[k]) if (kept.jobs[k].window == other.jobs[j].window) found = k;
      if (found < 0) begin
        kept.jobs.push_back(other.jobs[j].clone());
        continue;
      end
      kept.jobs[found].cancelled = kept.jobs[found].cancelled && other.jobs[j].cancelled;
      foreach (other.jobs[j].base[e]) begin
        known = 1'b0;
        foreach (kept.jobs[found].base[f]) begin
          if (kept.jobs[found].base[f] == other.jobs[j].base[e] && kept.jobs[found].made[f] == other.jobs[j].made[e]) begin
            known = 1'b1;
            if (other.jobs[j].gone[e] > kept.jobs[found].gone[f]) kept.jobs[found].gone[f] = other.jobs[j].gone[e];
          end
        end
        if (!known) begin
          kept.jobs[found].base.push_back(other.jobs[j].base[e]);
          kept.jobs[found].made.push_back(other.jobs[j].made[e]);
          kept.jobs[found].gone.push_back(other.jobs[j].gone[e]);
        end
      end
    end
  endfunction

  function automatic void keep_unique(int id, ref hyp_c list[$]);
    int known [string];
    string text;
    hyps[id].delete();
    foreach (list[i]) begin
      text = $sformatf("%h/%0d", list[i].entry, list[i].next_visit);
      if (!known.exists(text)) begin
        known[text] = hyps[id].size();
        hyps[id].push_back(list[i]);
      end else begin
        merge_jobs(hyps[id][known[text]], list[i]);
      end
    end
  endfunction

  function automatic void entry_set(int id, longint at_edge, ref logic [31:0] result[$]);
    hyp_c current;
    catch_up(id);
    foreach (hyps[id][i]) begin
      result.push_back(hyps[id][i].entry);
      current = hyps[id][i].clone();
      while (visit_enabled(current.next_visit, at_edge)) begin
        apply_visit(current);
        result.push_back(current.entry);
      end
    end
  endfunction

  function automatic void on_report(logic [27:0] data, longint at_edge);
    int op;
    int id;
    logic [15:0] arg;
    hyp_c next[$];
    hyp_c current;
    hyp_c applied;
    op = int'(data[27:26]);
    id = int'(data[25:16]);
    arg = data[15:0];
    if (op == 3) exp_badops++;
    begin
      logic [31:0] previous[$];
      entry_set(id, at_edge, previous);
      before_report[id] = previous;
    end
    last_report_time[id] = at_edge;
    foreach (hyps[id][i]) begin
      current = hyps[id][i].clone();
      applied = current.clone();
      apply_report(applied, op, arg, at_edge);
      next.push_back(applied);
      while (visit_enabled(current.next_visit, at_edge)) begin
        apply_visit(current);
        applied = current.clone();
        apply_report(applied, op, arg, at_edge);
        next.push_back(applied);
      end
    end
    keep_unique(id, next);
    if (hyps[id].size() > HYP_MAX)
      fail($sformatf("id %0d has %0d open orderings, more than the bench follows", id, hyps[id].size()));
    if (id == watch_id) entry_set(id, at_edge, watch_set);
  endfunction

  function automatic int window_of_field(int field);
    int top;
    top = nblk - 2;
    if (top < 1) return -1;
    return top - ((top - field) % 16 + 16) % 16;
  endfunction

  function automatic void on_beat(logic [143:0] data, longint at_edge);
    int id;
    int base_low;
    int field;
    int m;
    logic [127:0] samples_out;
    hyp_c next[$];
    hyp_c current;
    bit ok;
    int job_index;
    int matched;
    string seen_bases;
    longint start_low;
    bit strict;
    bit tightened;
    id = int'(data[143:134]);
    base_low = int'(data[133:132]);
    field = int'(data[131:128]);
    samples_out = data[127:0];
    m = window_of_field(field);
    total_beats++;
    if (m < 1) begin
      fail($sformatf("beat of id %0d, block field %0d, before any window could open (%0d blocks fed)", id, field, nblk));
      return;
    end
    if (m > case_m) begin
      fail($sformatf("beat of id %0d from spectrum %0d, beyond the case's %0d", id, m, case_m));
      return;
    end
    // beats taken since every result of block m was ready, this one included
    if (m < close_window) begin
      int lag;
      lag = int'(total_beats - beats_at_close[m]);
      if (lag > worst_lag) worst_lag = lag;
      if (lag > FIFO_DEPTH + LANE_RESULTS * n_lanes)
        fail($sformatf("beat of id %0d block %0d is the %0dth beat after the block's last lane start, more than %0d",
                       id, m, lag, FIFO_DEPTH + LANE_RESULTS * n_lanes));
    end
    if (seen[m][id]) fail($sformatf("second beat of id %0d in block %0d", id, m));
    seen[m][id] = 1'b1;
    beat_count[m]++;
    if (!first_seen[m]) begin
      first_seen[m] = 1'b1;
      first_beat[m] = at_edge;
      if (m > max_first) begin
        max_first = m;
        forced_visit = m - 1;
      end
    end
    if (first_ids[m].size() < 16) first_ids[m].push_back(id);
    catch_up(id);
    matched = -1;
    seen_bases = "";
    // The earliest edge at which this beat's lane can have started
    start_low = at_edge - F_LANE - (FIFO_DEPTH + n_lanes - 1);
    strict = n_lanes > 0 && start_low - ready_low_edge > READY_SETTLE;
    tightened = 1'b0;
    foreach (hyps[id][i]) begin
      current = hyps[id][i].clone();
      ok = 1'b1;
      while (current.next_visit <= m) begin
        if (!visit_enabled(current.next_visit, at_edge)) begin
          ok = 1'b0;
          break;
        end
        apply_visit(current);
      end
      if (!ok) continue;
      job_index = -1;
      foreach (current.jobs[j]) if (current.jobs[j].window == m) job_index = j;
      if (job_index < 0) continue;
      ok = 1'b0;
      foreach (current.jobs[job_index].base[k]) begin
        int base;
        longint made;
        longint gone;
        base = current.jobs[job_index].base[k];
        made = current.jobs[job_index].made[k];
        gone = current.jobs[job_index].gone[k];
        seen_bases = {seen_bases, $sformatf(" %0d", base)};
        if (made >= 0 && made + 3 + F_LANE > at_edge) continue;
        if (gone != NEVER && gone + 5 <= t_last[m + 1] + T_OPEN) continue;
        if (strict && gone != NEVER && gone + 5 <= start_low) begin
          tightened = 1'b1;
          continue;
        end
        if (base % 4 != base_low) continue;
        if (window_line(m, base) !== samples_out) continue;
        ok = 1'b1;
        matched = base;
      end
      if (ok) begin
        current.jobs.delete(job_index);
        next.push_back(current);
      end
    end
    if (next.size() > 0 && tightened) strict_beats++;
    if (next.size() == 0) begin
      int found;
      found = -1;
      for (int b = 0; b < 1024; b++) if (window_line(m, b) === samples_out) found = b;
      fail($sformatf("beat of id %0d block %0d base[1:0] %0d: no allowed job fits (candidate bases:%s; data equals window line %0d)",
                     id, m, base_low, seen_bases, found));
      return;
    end
    keep_unique(id, next);
    last_beat_time[id] = at_edge;
    last_beat_m[id] = m;
    last_beat_base[id] = matched;
  endfunction

  // CORE EDGE: MONITORS AND DRIVERS
  logic         next_smp_valid = 1'b0;
  logic [31:0]  next_smp_data = '0;
  logic         next_rpt_valid = 1'b0;
  logic [27:0]  next_rpt_data = '0;
  logic         next_out_ready = 1'b0;

  function automatic logic [31:0] sample_value(int index);
    if (index < n_samples) return samples[index];
    return 32'h0;
  endfunction

  always @(posedge clk_core) begin
    bit accepted;
    bit rpt_accepted;
    bit want;
    bit inject;
    edge_no++;

    // reset release, two synchronizer edges
    if (!rst_core_n) core_rel = 0;
    else core_rel++;
    core_active = rst_core_n && core_rel >= 3;

    if (checks_on && !core_active && out_valid === 1'b1) fail("out_valid high while the core is in reset");
    if (checks_on && (!core_active || core_rel <= 512) && rpt_ready === 1'b1) fail("rpt_ready high during reset or the tracker clear");
    if (rpt_ready === 1'b1 && last_rpt_acc == edge_no - 1) fail("rpt_ready high in the clock after an accepted report");
    if (core_active && rpt_ready === 1'b1 && !core_ready_seen) begin
      core_ready_seen = 1'b1;
      ready_rise_edge = edge_no;
    end
    if (core_ready_seen && rpt_ready === 1'b0 && last_rpt_acc != edge_no - 1) slot_holds++;

    // samples
    accepted = smp_valid && !prev_acc && core_active;
    if (smp_valid && prev_acc && core_active && exp_drops < 65535) exp_drops++;
    if (accepted) begin
      if (n_acc < 16384) acc_edge[n_acc] = edge_no;
      n_acc++;
      if (n_acc % 512 == 0) begin
        if (n_acc / 512 - 1 < 32) t_last[n_acc / 512 - 1] = edge_no;
        nblk = n_acc / 512;
      end
    end
    prev_acc = accepted;

    // reports
    rpt_accepted = rpt_valid && rpt_ready === 1'b1;
    if (rpt_accepted) begin
      if (rq.size() == 0 || rq[0].data != rpt_data) fail("report accepted that the bench did not present");
      else void'(rq.pop_front());
      on_report(rpt_data, edge_no);
      last_rpt_acc = edge_no;
      rpt_acc_edge.push_back(edge_no);
      n_rpt_acc++;
    end

    // beats
    if (hold_prev && rst_core_n) begin
      if (out_valid !== 1'b1) fail("out_valid fell before its beat was taken");
      else if (out_data !== hold_data) fail("out_data changed while out_valid waited for out_ready");
    end
    if (!out_ready || !core_active) ready_low_edge = edge_no;
    // the last lane start of window m is in the clock that emits position 1016 of spectrum m+1
    while (close_window < 31 && n_acc > sample_of(close_window + 1, 1016)
           && edge_no >= emit_edge(close_window + 1, 1016) + F_LANE) begin
      beats_at_close[close_window] = total_beats;
      close_window++;
    end
    if (out_valid === 1'b1 && out_ready && core_active) on_beat(out_data, edge_no);
    hold_prev = out_valid === 1'b1 && !out_ready && core_active;
    hold_data = out_data;

    // sample driver
    want = 1'b0;
    inject = 1'b0;
    if (feed_mode != 0 && n_acc < feed_limit) begin
      if (feed_mode == 2) begin
        if (accepted) gap_left = 1 + rnd_range(0, feed_gap_max);
        if (gap_left > 0) gap_left--;
        else want = 1'b1;
      end else if (feed_mode == 4) begin
        if (accepted) begin
          gap_left = 1;
          if (hold_at.size() > 0 && n_acc - 1 == hold_at[0]) begin
            gap_left = 1 + LONG_GAP;
            void'(hold_at.pop_front());
            long_gaps++;
          end else if (rnd_range(1, 100) <= feed_gap_pct) begin
            gap_left = 1 + rnd_range(1, feed_gap_max);
          end
        end
        if (gap_left > 0) gap_left--;
        else want = 1'b1;
      end else if (feed_mode == 3) begin
        if (accepted && burst_left == 0 && rnd_range(1, 100) <= feed_error_pct) burst_left = rnd_range(1, 3);
        if (accepted && burst_left > 0) begin
          burst_left--;
          inject = 1'b1;
        end else begin
          want = !accepted;
        end
      end else begin
        want = !accepted;
      end
    end
    if (inject) begin
      injected_drops++;
      next_smp_valid = 1'b1;
      next_smp_data = rnd();
    end else begin
      next_smp_valid = want;
      next_smp_data = want ? sample_value(n_acc) : rnd();
    end

    // report driver
    if (rq.size() > 0 && rq[0].not_before <= edge_no + 1) begin
      next_rpt_valid = 1'b1;
      next_rpt_data = rq[0].data;
    end else begin
      next_rpt_valid = 1'b0;
      next_rpt_data = rnd();
    end

    // output ready
    if (ready_mode == 1) next_out_ready = 1'b1;
    else if (ready_mode == 0) next_out_ready = 1'b0;
    else next_out_ready = rnd_range(1, 100) <= ready_pct;
  end

  always @(negedge clk_core) begin
    smp_valid <= next_smp_valid;
    smp_data <= next_smp_data;
    rpt_valid <= next_rpt_valid;
    rpt_data <= next_rpt_data;
    out_ready <= next_out_ready;
  end

  always @(negedge rst_core_n) epoch_reset();

  always @(posedge rst_core_n) epoch_edge = edge_no;

  // FEED-THROUGH
  logic [128:0] ft_hist [0:3];
  int ft_rel_hist [0:3];
  longint ft_edge = 0;
  int ft_rel = 0;
  logic [128:0] next_ft_in = '0;
  longint ft_checked = 0;

  always @(posedge clk_ft) begin
    logic [128:0] expect_out;
    ft_edge++;
    if (!rst_ft_n) ft_rel = 0;
    else ft_rel++;
    if (!rst_ft_n) begin
      if (checks_on && ft_out !== '0) fail("ft_out not 0 while rst_ft_n is low");
    end else if (ft_edge > 3) begin
      expect_out = ft_rel_hist[(ft_edge - 2) % 4] >= 3 ? ft_hist[(ft_edge - 2) % 4] : '0;
      if (ft_out !== expect_out) fail($sformatf("ft_out %h, expected %h", ft_out, expect_out));
      ft_checked++;
    end
    ft_hist[ft_edge % 4] = ft_in;
    ft_rel_hist[ft_edge % 4] = rst_ft_n ? ft_rel : 0;
    next_ft_in = {rnd(), rnd(), rnd(), rnd(), 1'(rnd())};
  end

  always @(negedge clk_ft) ft_in <= next_ft_in;

  always @(negedge rst_ft_n) begin
    #0.05;
    if (checks_on && ft_out !== '0) fail("ft_out not cleared at once by rst_ft_n");
  end

  // REGISTER PORT CHECKS
  bit ack_prev = 1'b0;
  logic [31:0] rdata_prev;
  int ack_fall_wait = -1;
  int normal_latency = 0;

  int cfg_edges_in_core_reset = 0;

  longint ack_rise_edge = -1;

  always @(posedge cfg_ack) begin
    ack_rise_edge = edge_no;
    if (!rst_core_n)
      fail($sformatf("cfg_ack rose at clk_cfg edge %0d of a core reset", cfg_edges_in_core_reset));
    if (rst_core_n && !core_active) fail("cfg_ack rose before the core left reset");
    if (!cfg_req) fail("cfg_ack rose without cfg_req");
  end

  always @(negedge rst_core_n) begin
    cfg_edges_in_core_reset = 0;
    if (cfg_ack === 1'b1) ack_fall_wait = 3;
  end

  always @(posedge clk_cfg) begin
    if (!rst_core_n) begin
      cfg_edges_in_core_reset++;
      if (checks_on && cfg_edges_in_core_reset >= 4 && cfg_ack === 1'b1)
        fail("cfg_ack high after the third clk_cfg edge of a core reset");
    end
    if (checks_on && !rst_cfg_n) begin
      if (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0) fail("cfg_ack or cfg_rdata not clear while rst_cfg_n is low");
    end
    if (ack_prev && cfg_ack === 1'b1 && cfg_rdata !== rdata_prev) fail("cfg_rdata changed while cfg_ack is high");
    if (ack_fall_wait >= 0) begin
      if (cfg_ack !== 1'b1) ack_fall_wait = -1;
      else if (ack_fall_wait == 0) begin
        fail("cfg_ack still high 3 clk_cfg cycles into a core reset");
        ack_fall_wait = -1;
      end else ack_fall_wait--;
    end
    ack_prev = cfg_ack === 1'b1;
    rdata_prev = cfg_rdata;
  end

  task automatic cfg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int cycles);
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < 60);
    rdata = cfg_rdata;
    if (cfg_ack !== 1'b1) fail($sformatf("no cfg_ack for address %h within 60 clk_cfg cycles", addr));
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    cfg_we = rnd();
    cfg_addr = rnd();
    cfg_wdata = rnd();
    for (int n = 0; n < 60 && cfg_ack === 1'b1; n++) @(posedge clk_cfg);
    if (cfg_ack === 1'b1) fail("cfg_ack did not fall after cfg_req fell");
  endtask

  task automatic cfg_write(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    int cycles;
    cfg_access(1'b1, addr, wdata, rdata, cycles);
  endtask

  task automatic cfg_read(input logic [7:0] addr, output logic [31:0] rdata);
    int cycles;
    cfg_access(1'b0, addr, 32'h0, rdata, cycles);
    if (addr != 8'h05 && cycles > normal_latency) normal_latency = cycles;
  endtask

  task automatic cfg_expect(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    cfg_read(addr, rdata);
    if ((rdata & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, rdata, value, mask));
  endtask

  task automatic read_lanes();
    logic [31:0] rdata;
    cfg_read(8'h00, rdata);
    if (rdata[31:8] !== 24'h474301) fail($sformatf("ID reads %h", rdata));
    n_lanes = int'(rdata[7:0]);
    if (n_lanes < 2 || n_lanes > 7) begin
      fail($sformatf("ID gives N_LANES %0d, outside 2 to 7", n_lanes));
      n_lanes = 6;
    end
  endtask

  task automatic check_errors(input string what);
    logic [31:0] expect_value;
    expect_value = {16'(exp_badops > 65535 ? 65535 : exp_badops), 16'(exp_drops)};
    cfg_expect(8'h03, 32'hffffffff, expect_value, what);
  endtask

  task automatic trk_read(input int id, input string what);
    logic [31:0] rdata;
    logic [31:0] allowed[$];
    int cycles;
    longint start_edge;
    bit ok;
    cfg_write(8'h04, 32'(id));
    @(negedge clk_cfg);
    start_edge = edge_no;
    entry_set(id, edge_no, allowed);
    if (last_report_time[id] >= edge_no - 8)
      foreach (before_report[id][i]) allowed.push_back(before_report[id][i]);
    watch_set.delete();
    watch_id = id;
    cfg_access(1'b0, 8'h05, 32'h0, rdata, cycles);
    watch_id = -1;
    foreach (watch_set[i]) allowed.push_back(watch_set[i]);
    entry_set(id, edge_no, allowed);
    ok = 1'b0;
    foreach (allowed[i]) if (allowed[i] === rdata) ok = 1'b1;
    if (!ok) fail($sformatf("%s: TRK_ENTRY of id %0d reads %h, allowed %p", what, id, rdata, allowed));
    if (normal_latency > 0 && cycles > normal_latency + 4)
      fail($sformatf("%s: TRK_ENTRY took %0d clk_cfg cycles, a register read %0d", what, cycles, normal_latency));
  endtask

  // TEST STEPS
  task automatic wait_edges(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_until_edge(longint target);
    while (edge_no < target) @(posedge clk_core);
  endtask

  task automatic core_reset(real length_ns);
    #(rnd_range(0, 9000) * 0.001);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic wait_ready();
    int count;
    count = 0;
    while (!core_ready_seen && count < 2000) begin
      @(posedge clk_core);
      count++;
    end
    if (!core_ready_seen) fail("rpt_ready did not rise after the tracker clear");
    else if (ready_rise_edge - epoch_edge < 512) fail("rpt_ready rose before 512 clear clocks");
  endtask

  task automatic write_coefs();
    for (int i = 0; i < 8; i++) cfg_write(8'h08 + 8'(i), {16'h0, case_coef[i]});
  endtask

  task automatic start_epoch(string name);
    load_case(name);
    core_reset(160.0 + rnd_range(0, 40));
    feed_mode = 0;
    rq.delete();
    write_coefs();
    wait_ready();
  endtask

  task automatic start_feed(int mode, int blocks);
    feed_limit = blocks * 512 + 256;
    feed_mode = mode;
  endtask

  function automatic void push_report(int op, int id, logic [15:0] arg, longint not_before);
    report_t item;
    item.data = {2'(op), 10'(id), arg};
    item.not_before = not_before;
    rq.push_back(item);
    if (op == 0) begin
      open_now[id] = 1'b1;
      cur_slew[id] = 8'h00;
    end
    if (op == 1) cur_slew[id] = arg[15:8];
    if (op == 2) begin
      open_now[id] = 1'b0;
      cur_slew[id] = 8'h00;
    end
  endfunction

  // Flowing updates keep the id's slew, so the order against a sweep visit
  // changes no later state.
  function automatic logic [15:0] same_slew_arg(int id);
    return {cur_slew[id], 8'(rnd())};
  endfunction

  task automatic drain_reports(int limit);
    int count;
    count = 0;
    while (rq.size() > 0 && count < limit) begin
      @(posedge clk_core);
      count++;
    end
    if (rq.size() > 0) fail($sformatf("%0d reports still waiting after %0d clocks", rq.size(), limit));
  endtask

  task automatic wait_window(int m, int limit);
    int count;
    count = 0;
    while (!first_seen[m] && count < limit) begin
      @(posedge clk_core);
      count++;
    end
    if (!first_seen[m]) fail($sformatf("no beat of block %0d within %0d clocks", m, limit));
  endtask

  task automatic wait_blocks(int count_blocks, int limit);
    int count;
    count = 0;
    while (nblk < count_blocks && count < limit) begin
      @(posedge clk_core);
      count++;
    end
    if (nblk < count_blocks) fail($sformatf("only %0d blocks fed after %0d clocks", nblk, limit));
  endtask

  task automatic expect_count(int m, int expected, string what);
    if (beat_count[m] != expected)
      fail($sformatf("%s: block %0d has %0d beats, expected %0d", what, m, beat_count[m], expected));
  endtask

  function automatic int open_count();
    int count;
    count = 0;
    for (int id = 0; id < 1024; id++) count += open_now[id];
    return count;
  endfunction

  function automatic int capacity();
    return 128 * n_lanes;
  endfunction

  function automatic int rotation_of(int m);
    int step;
    int found;
    int fits;
    int result;
    bit in_set;
    if (first_ids[m].size() < n_lanes) return -1;
    fits = 0;
    result = -1;
    for (int rotation = 0; rotation < 512; rotation++) begin
      bit all_in;
      all_in = 1'b1;
      found = 0;
      step = 0;
      while (found < n_lanes && step < 1024) begin
        int id;
        id = id_at_step(rotation, step);
        if (open_now[id]) begin
          in_set = 1'b0;
          for (int k = 0; k < n_lanes; k++) if (first_ids[m][k] == id) in_set = 1'b1;
          if (!in_set) all_in = 1'b0;
          found++;
        end
        step++;
      end
      if (all_in) begin
        fits++;
        result = rotation;
      end
    end
    return fits == 1 ? result : -1;
  endfunction

  // Position p of spectrum q leaves the transform 52 + p mod 2 clocks after
  // the edge that accepts sample 512q + 511 + p/2, for any feed.
  function automatic int sample_of(int q, int p);
    return 512 * q + 511 + p / 2;
  endfunction

  function automatic longint emit_edge(int q, int p);
    return acc_edge[sample_of(q, p)] + T_OPEN + p % 2;
  endfunction

  function automatic longint sweep_e3(int m, int step);
    if (step < SWEEP_LEAD) return emit_edge(m, 1024 - SWEEP_LEAD + step) + SWEEP_E3;
    return emit_edge(m + 1, step - SWEEP_LEAD) + SWEEP_E3;
  endfunction

  function automatic int step_of(int rotation, int id);
    for (int step = id % 2; step < 1024; step += 2)
      if (id_at_step(rotation, step) == id) return step;
    return -1;
  endfunction

  function automatic logic [15:0] random_update_arg();
    return {8'(rnd()), 8'(rnd())};
  endfunction

  // Step k of a window's sweep reaches E3, and its job the queue, 40 clocks
  // after the window's first clock plus k. Each report follows 30 clocks later,
  // while the job waits in the queue with all ids open.
  task automatic queued_reports(int m, int rotation, longint window1);
    longint open_edge;
    int id;
    open_edge = window1 + longint'(m - 1) * 1024;
    for (int k = 48; k < 600; k += 3) begin
      id = id_at_step((rotation + m - 1) % 512, k);
      if (rnd_range(0, 1) == 0) push_report(0, id, 16'(rnd_range(0, 1023)), open_edge + k - 10);
      else push_report(1, id, {cur_slew[id], rnd_range(0, 1) == 0 ? 8'h7f : 8'h81}, open_edge + k - 10);
    end
  endtask

  // TESTS
  task automatic test_workload();
    int ids[$];
    int pick;
    int badops;
    int worst_cycles;
    start_epoch("tones");
    read_lanes();
    for (int id = 0; id < 1024; id++) ids.push_back(id);
    shuffle_ids(ids);
    for (int i = 0; i < 960; i++) push_report(0, ids[i], 16'(rnd_range(0, 1023)), 0);
    for (int i = 0; i < 960; i++) push_report(1, ids[i], random_update_arg(), 0);
    drain_reports(4000);
    start_feed(1, case_m + 2);
    badops = 0;
    while (nblk < case_m + 2) begin
      wait_edges(rnd_range(2, 14));
      if (rq.size() > 4) continue;
      pick = ids[rnd_range(0, 1023)];
      case (rnd_range(0, 19))
        0: begin
          if (open_now[pick] && open_count() > 940) push_report(2, pick, 16'(rnd()), 0);
        end
        1: push_report(0, pick, 16'(rnd_range(0, 1023)), 0);
        2: begin
          push_report(3, pick, 16'(rnd()), 0);
          badops++;
        end
        default: push_report(1, pick, same_slew_arg(pick), 0);
      endcase
    end
    drain_reports(200);
    wait_edges(3000);
    worst_cycles = 0;
    for (int m = 2; m < case_m; m++) begin
      if (first_seen[m] && first_seen[m - 1] && first_beat[m] - first_beat[m - 1] > worst_cycles)
        worst_cycles = int'(first_beat[m] - first_beat[m - 1]);
    end
    for (int m = 1; m < case_m; m++) expect_count(m, capacity(), "workload");
    check_errors("workload errors");
    if (exp_badops != badops) fail("op 3 reports lost on the way");
    for (int k = 0; k < 4; k++) trk_read(ids[k], "workload entry");
    $display("FIGURE block_cycles %0d", worst_cycles);
    $display("FIGURE lanes %0d", n_lanes);
    $display("FIGURE windows_per_block %0d", beat_count[case_m / 2]);
    if (worst_cycles != 1024) fail($sformatf("block_cycles %0d at a full feed", worst_cycles));
    if (beat_count[case_m / 2] != 128 * n_lanes) fail("windows_per_block is not 128 x N_LANES");
  endtask

  task automatic test_latency();
    int rotation;
    longint window1;
    int lone [0:31];
    int center [0:31];
    longint sent [0:31];
    int d_schedule [0:31];
    int measured [1:8];
    int seen_count [1:8];
    int d_measured;
    int smallest;
    int id;
    bit all_seen;
    start_epoch("tones");
    read_lanes();
    for (int id2 = 0; id2 < 1024; id2 += 2) push_report(0, id2, 16'(rnd_range(0, 1023)), 0);
    start_feed(1, case_m + 2);
    wait_window(1, 8000);
    wait_edges(40);
    rotation = rotation_of(1);
    window1 = first_beat[1] - F_LANE;
    if (window1 != t_last[2] + T_OPEN)
      fail($sformatf("latency: the first beat of block 1 comes %0d clocks after the last sample of block 2, not %0d",
                     first_beat[1] - t_last[2], T_OPEN + F_LANE));
    if (rotation < 0) begin
      fail($sformatf("the first %0d beats of block 1 (%p) fit no sweep rotation", n_lanes, first_ids[1]));
      return;
    end
    for (int id2 = 0; id2 < 1024; id2 += 2) push_report(2, id2, 16'h0, 0);
    for (int k = 0; k < 8; k++) d_schedule[k + 3] = k + 1;
    d_schedule[11] = 5;
    d_schedule[12] = 4;
    for (int d = 1; d <= 8; d++) begin
      measured[d] = 0;
      seen_count[d] = 0;
    end
    // the lone burst of window k is the id the sweep visits at step 8
    for (int k = 3; k <= case_m; k++) begin
      lone[k] = id_at_step((rotation + k - 1) % 512, 8);
      center[k] = rnd_range(0, 1023);
    end
    drain_reports(1400);
    wait_until_edge(window1 + 1024 + 200);
    push_report(0, lone[3], 16'(center[3]), 0);
    push_report(1, lone[3], 16'h0001, 0);
    for (int k = 3; k <= case_m; k++) begin
      longint start;
      wait_blocks(k + 2, 3000);
      start = t_last[k + 1] + T_OPEN;
      if (start != window1 + longint'(k - 1) * 1024)
        fail($sformatf("latency: window %0d opens at edge %0d, the beats of window 1 give %0d", k, start, window1 + longint'(k - 1) * 1024));
      wait_until_edge(start - d_schedule[k] - 4);
      if (rq.size() != 0) fail("latency: reports still queued before the measured update");
      push_report(1, lone[k], 16'h007f, start - d_schedule[k]);
      wait_until_edge(start - d_schedule[k] + 2);
      sent[k] = last_rpt_acc;
      wait_until_edge(start + F_LANE + 60);
      if (last_beat_m[lone[k]] != k) begin
        fail($sformatf("latency: no beat of the lone burst %0d in block %0d", lone[k], k));
        continue;
      end
      d_measured = int'(last_beat_time[lone[k]] - F_LANE - sent[k]);
      if (last_beat_time[lone[k]] != start + F_LANE) begin
        $display("latency: block %0d beat at edge %0d, not at the window's first clock %0d; not counted",
                 k, last_beat_time[lone[k]], start + F_LANE);
      end else if (d_measured >= 1 && d_measured <= 8) begin
        measured[d_measured]++;
        if (last_beat_base[lone[k]] == (center[k] + 1021) % 1024) seen_count[d_measured]++;
        else if (last_beat_base[lone[k]] != (center[k] + 1020) % 1024)
          fail($sformatf("latency: block %0d base %0d is neither before nor after the update", k, last_beat_base[lone[k]]));
        $display("latency: report %0d clocks before the start: %s", d_measured,
                 last_beat_base[lone[k]] == (center[k] + 1021) % 1024 ? "seen" : "not seen");
      end
      push_report(2, lone[k], 16'h0, 0);
      if (k < case_m) begin
        push_report(0, lone[k + 1], 16'(center[k + 1]), 0);
        push_report(1, lone[k + 1], 16'h0001, 0);
      end
    end
    smallest = 9;
    all_seen = 1'b1;
    for (int d = 8; d >= 1; d--) begin
      if (measured[d] == 0) fail($sformatf("latency: no measurement at %0d clocks", d));
      if (measured[d] > 0 && seen_count[d] != measured[d]) all_seen = 1'b0;
      if (all_seen && measured[d] > 0) smallest = d;
      if (d >= 5 && seen_count[d] != measured[d])
        fail($sformatf("latency: a report %0d clocks before a job's start did not reach it", d));
    end
    $display("FIGURE report_latency %0d", smallest);
    if (smallest > 5) fail("report_latency above 5 clocks");
  endtask

  task automatic test_reports();
    int rotation;
    longint window1;
    int a;
    int b;
    start_epoch("tones");
    read_lanes();
    for (int id = 0; id < 1024; id++) push_report(0, id, 16'(rnd_range(0, 1023)), 0);
    for (int id = 0; id < 1024; id++) push_report(1, id, random_update_arg(), 0);
    drain_reports(4500);
    start_feed(1, case_m + 2);
    wait_window(1, 8000);
    wait_edges(40);
    rotation = rotation_of(1);
    window1 = first_beat[1] - F_LANE;
    if (rotation < 0) begin
      fail($sformatf("reports: the first beats of block 1 (%p) fit no sweep rotation", first_ids[1]));
      rotation = 0;
    end
    drain_reports(100);

    // every distance around each id's sweep visit of window 3
    for (int k = 0; k < 1024; k++)
      push_report(1, id_at_step((rotation + 2) % 512, k), same_slew_arg(id_at_step((rotation + 2) % 512, k)), window1 + 1024 + 2 * k);
    drain_reports(3500);

    // same id back to back, then open, update, close and op 3
    a = rnd_range(0, 511) * 2;
    b = a + 1;
    wait_edges(100);
    for (int k = 0; k < 4; k++) push_report(1, a, same_slew_arg(a), 0);
    push_report(0, a, 16'(rnd_range(0, 1023)), 0);
    push_report(1, a, same_slew_arg(a), 0);
    push_report(2, a, 16'h0, 0);
    push_report(0, a, 16'(rnd_range(0, 1023)), 0);
    push_report(1, a, same_slew_arg(a), 0);
    push_report(3, a, 16'h1234, 0);
    drain_reports(100);

    // pairs of reports 2 to 4 clocks apart, same id, same memory and other memory
    for (int gap = 2; gap <= 4; gap++) begin
      for (int kind = 0; kind < 3; kind++) begin
        int first;
        int second;
        first = rnd_range(0, 1023);
        second = kind == 0 ? first : (kind == 1 ? (first + 2) % 1024 : first ^ 1);
        wait_edges(6);
        push_report(1, first, same_slew_arg(first), edge_no + 4);
        push_report(1, second, same_slew_arg(second), edge_no + 4 + gap);
        wait_edges(12);
        push_report(1, second, same_slew_arg(second), edge_no + 4);
        push_report(1, first, same_slew_arg(first), edge_no + 4 + gap);
        drain_reports(40);
      end
    end

    // 16 even ids back to back
    for (int k = 0; k < 16; k++) begin
      a = rnd_range(0, 511) * 2;
      push_report(1, a, same_slew_arg(a), 0);
    end
    drain_reports(100);

    // reports on queued jobs, and both parities in the last clocks of a block
    for (int m = 6; m < case_m; m++) begin
      longint close_edge;
      close_edge = window1 + longint'(m) * 1024;
      if (edge_no + 4 < close_edge - 1024 + 38) queued_reports(m, rotation, window1);
      else fail($sformatf("reports: window %0d opened before its queued reports were set", m));
      wait_until_edge(close_edge - 1024 + 600);
      drain_reports(100);
      if (m > 9) continue;
      a = rnd_range(0, 1023);
      push_report(1, a, same_slew_arg(a), close_edge - 4 + (m % 2));
      push_report(1, a ^ 1, same_slew_arg(a ^ 1), close_edge - 2 + (m % 2));
      wait_until_edge(close_edge + 4);
      drain_reports(20);
    end
    wait_blocks(case_m + 2, 20000);
    wait_edges(2000);
    for (int m = 1; m < case_m; m++) expect_count(m, capacity(), "reports");
    $display("reports: %0d beats carry a report that a lane start at the beat's earliest start had to see", strict_beats);
    if (strict_beats < 300) fail($sformatf("reports: only %0d beats show a report on a waiting job", strict_beats));
    check_errors("reports errors");
    for (int k = 0; k < 8; k++) trk_read(id_at_step((rotation + 2) % 512, 500 + k), "reports entry");
  endtask

  task automatic test_slew();
    int ids [0:15];
    start_epoch("tones");
    read_lanes();
    for (int k = 0; k < 16; k++) ids[k] = k * 61 + 3;
    for (int k = 0; k < 4; k++) push_report(0, ids[k], 16'(1020 + k), 0);
    for (int k = 4; k < 8; k++) push_report(0, ids[k], 16'(k - 2), 0);
    push_report(0, ids[8], 16'd7, 0);
    push_report(0, ids[9], 16'd8, 0);
    push_report(0, ids[10], 16'd15, 0);
    push_report(0, ids[11], 16'd16, 0);
    for (int k = 12; k < 16; k++) push_report(0, ids[k], 16'(rnd_range(0, 1023)), 0);
    push_report(1, ids[10], 16'h8088, 0);
    push_report(1, ids[11], 16'h0001, 0);
    for (int k = 12; k < 16; k++) push_report(1, ids[k], random_update_arg(), 0);
    drain_reports(200);
    start_feed(1, case_m + 2);
    for (int m = 1; m <= case_m - 1; m++) begin
      wait_window(m, 5000);
      wait_edges(150);
      for (int k = 0; k < 4; k++) push_report(1, ids[k], 16'h7f7f, 0);
      for (int k = 4; k < 8; k++) push_report(1, ids[k], 16'h8080, 0);
      push_report(1, ids[8], 16'h107f, 0);
      push_report(1, ids[9], 16'hf080, 0);
      if (m % 3 == 0) push_report(1, ids[11], 16'h007f, 0);
      for (int k = 12; k < 16; k++) push_report(1, ids[k], same_slew_arg(ids[k]), 0);
    end
    wait_blocks(case_m + 2, 4000);
    wait_edges(2500);
    for (int m = 1; m < case_m; m++) expect_count(m, 16, "slew walk");
    for (int k = 8; k < 12; k++) trk_read(ids[k], "slew entry");
  endtask

  task automatic run_set(string name, string set_name, int ids[$]);
    int expected;
    start_epoch(name);
    if (n_lanes == 0) read_lanes();
    foreach (ids[i]) push_report(0, ids[i], 16'(rnd_range(0, 1023)), 0);
    foreach (ids[i]) if (i % 3 == 0) push_report(1, ids[i], random_update_arg(), 0);
    drain_reports(3000);
    start_feed(1, 5);
    wait_blocks(5, 8000);
    wait_edges(1400);
    expected = ids.size() < capacity() ? ids.size() : capacity();
    expect_count(1, expected, set_name);
    expect_count(2, expected, set_name);
    $display("set %s: %0d and %0d beats in blocks 1 and 2", set_name, beat_count[1], beat_count[2]);
  endtask

  task automatic test_sets();
    int ids[$];
    int all[$];
    int first;
    first = rnd_range(0, 1023);
    for (int k = 0; k < 768; k++) ids.push_back((first + k) % 1024);
    run_set("fullscale", "768 contiguous", ids);
    ids.delete();
    for (int id = 0; id < 1024; id++) all.push_back(id);
    shuffle_ids(all);
    for (int k = 0; k < 768; k++) ids.push_back(all[k]);
    run_set("tones", "768 random", ids);
    ids.delete();
    for (int id = 0; id < 1024; id++) if (id % 8 < 6) ids.push_back(id);
    run_set("fullscale", "768 strided", ids);
    ids.delete();
    first = rnd_range(0, 1023);
    for (int k = 0; k < 8; k++) ids.push_back((first + k) % 1024);
    run_set("tones", "8 adjacent", ids);
    ids.delete();
    ids.push_back(rnd_range(0, 1023));
    run_set("fullscale", "lone burst", ids);
  endtask

  task automatic test_backpressure();
    int ids[$];
    int before_stall;
    longint ready_back;
    int released = 0;
    start_epoch("tones");
    read_lanes();
    for (int id = 0; id < 1024; id++) ids.push_back(id);
    shuffle_ids(ids);
    for (int k = 0; k < 48; k++) push_report(0, ids[k], 16'(rnd_range(0, 1023)), 0);
    for (int k = 0; k < 48; k++) push_report(1, ids[k], random_update_arg(), 0);
    drain_reports(300);
    start_feed(1, case_m + 2);
    wait_window(2, 9000);
    ready_mode = 2;
    ready_pct = 50;
    wait_window(3, 2000);
    ready_mode = 1;
    wait_edges(100);
    ready_mode = 0;
    wait_edges(780);
    ready_mode = 1;
    wait_window(4, 2000);
    wait_edges(50);
    before_stall = beat_count[4];
    ready_mode = 0;
    wait_edges(1300);
    ready_mode = 1;
    wait_window(6, 3000);
    ready_mode = 2;
    ready_pct = 25;
    wait_window(7, 2000);
    ready_mode = 2;
    ready_pct = 90;
    wait_window(8, 2000);
    ready_mode = 1;
    wait_window(9, 2000);
    wait_edges(200);
    expect_count(1, 48, "backpressure ready high");
    expect_count(2, 48, "backpressure ready 50%");
    expect_count(3, 48, "backpressure stall inside the window");
    if (beat_count[4] < before_stall + 4 + n_lanes && beat_count[4] < 48)
      fail($sformatf("backpressure: block 4 has %0d beats, fewer than %0d taken before_stall the stall plus the FIFO and one per lane",
                     beat_count[4], before_stall));
    if (beat_count[4] > 48) fail("backpressure: block 4 has more beats than open bursts");
    expect_count(5, 48, "backpressure after a stall across the window close");
    expect_count(6, 48, "backpressure ready 25%");
    expect_count(7, 48, "backpressure ready 90%");
    $display("backpressure: block 4 has %0d beats, %0d before_stall the stall", beat_count[4], before_stall);
    $display("backpressure: a beat left at most %0d beats after its block's last lane start", worst_lag);

    // every id open, out_ready high in one clock of 4, so every lane fills
    start_epoch("tones");
    read_lanes();
    reopen(1024, ids);
    drain_reports(5000);
    start_feed(1, case_m + 2);
    wait_window(1, 9000);
    ready_mode = 2;
    ready_pct = 25;
    wait_blocks(8, 20000);
    ready_mode = 1;
    ready_back = edge_no;
    wait_blocks(case_m + 2, 20000);
    wait_edges(3000);
    for (int m = 1; m < case_m; m++) begin
      if (beat_count[m] > capacity()) fail($sformatf("backpressure: block %0d has %0d beats", m, beat_count[m]));
      if (t_last[m + 1] + T_OPEN > ready_back + READY_SETTLE) begin
        expect_count(m, capacity(), "backpressure released");
        released++;
      end
    end
    if (released == 0) fail("backpressure: no window opened after out_ready was released");
    $display("backpressure: every id open, block 3 has %0d beats at out_ready 25%%, a beat left at most %0d beats after its block's last lane start",
             beat_count[3], worst_lag);

  endtask

  task automatic test_input();
    int ids[$];
    int badops;
    start_epoch("tones");
    read_lanes();
    for (int id = 0; id < 1024; id++) ids.push_back(id);
    shuffle_ids(ids);
    for (int k = 0; k < 64; k++) push_report(0, ids[k], 16'(rnd_range(0, 1023)), 0);
    for (int k = 0; k < 64; k++) push_report(1, ids[k], random_update_arg(), 0);
    drain_reports(400);
    feed_gap_max = 9;
    start_feed(2, case_m + 2);
    badops = 0;
    while (nblk < 6) begin
      wait_edges(rnd_range(100, 400));
      push_report(3, ids[rnd_range(0, 1023)], 16'(rnd()), 0);
      badops++;
    end
    feed_error_pct = 4;
    feed_mode = 3;
    wait_blocks(case_m + 2, 30000);
    wait_edges(2500);
    for (int m = 1; m < case_m; m++) expect_count(m, 64, "input");
    if (injected_drops == 0) fail("input: no protocol error was injected");
    if (exp_drops != injected_drops) fail($sformatf("input: %0d drops counted at the port, %0d injected", exp_drops, injected_drops));
    check_errors("input errors");
    cfg_write(8'h03, 32'h0);
    exp_drops = 0;
    exp_badops = 0;
    check_errors("input errors after clear");
    $display("input: %0d samples dropped, %0d op 3 reports", injected_drops, badops);
  endtask

  task automatic reopen(int count, ref int ids[$]);
    ids.delete();
    for (int id = 0; id < 1024; id++) ids.push_back(id);
    shuffle_ids(ids);
    for (int k = 0; k < count; k++) push_report(0, ids[k], 16'(rnd_range(0, 1023)), 0);
    for (int k = 0; k < count; k++) push_report(1, ids[k], random_update_arg(), 0);
  endtask

  task automatic traffic_reports(int count, ref int ids[$], input int open_ids);
    int pick;
    for (int k = 0; k < count; k++) begin
      wait_edges(rnd_range(10, 60));
      pick = ids[rnd_range(0, open_ids - 1)];
      push_report(1, pick, same_slew_arg(pick), 0);
    end
  endtask

  task automatic test_resets();
    int ids[$];
    logic [31:0] rdata;
    int cycles;
    start_epoch("tones");
    read_lanes();
    reopen(48, ids);
    start_feed(1, case_m + 2);
    ready_mode = 2;
    ready_pct = 70;

    // clk_ft domain alone
    wait_window(2, 9000);
    traffic_reports(5, ids, 48);
    #(rnd_range(0, 9000) * 0.001);
    rst_ft_n = 1'b0;
    #(40.0);
    rst_ft_n = 1'b1;
    traffic_reports(5, ids, 48);

    // clk_cfg domain alone, with a read held across it
    cfg_write(8'h04, 32'h155);
    wait_window(3, 3000);
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = 8'h00;
    repeat (2) @(posedge clk_cfg);
    #(rnd_range(0, 39000) * 0.001);
    rst_cfg_n = 1'b0;
    #(160.0);
    rst_cfg_n = 1'b1;
    for (int n = 0; n < 40 && cfg_ack !== 1'b1; n++) @(posedge clk_cfg);
    if (cfg_ack !== 1'b1) fail("resets: a read held across rst_cfg_n was not acknowledged again");
    else if (cfg_rdata[31:8] !== 24'h474301) fail($sformatf("resets: read held across rst_cfg_n returns %h", cfg_rdata));
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    for (int n = 0; n < 40 && cfg_ack === 1'b1; n++) @(posedge clk_cfg);
    #(rnd_range(0, 39000) * 0.001);
    rst_cfg_n = 1'b0;
    #(160.0);
    rst_cfg_n = 1'b1;
    @(posedge clk_cfg);
    cfg_access(1'b0, 8'h04, 32'h0, rdata, cycles);
    if (rdata[9:0] !== 10'h155) fail($sformatf("resets: TRK_ID after rst_cfg_n reads %h", rdata));
    traffic_reports(5, ids, 48);

    // clk_core domain alone, with a sample, a report and a register read at once after it
    wait_window(4, 3000);
    wait_edges(rnd_range(100, 500));
    push_report(1, ids[0], same_slew_arg(ids[0]), 0);
    fork
      core_reset(160.0);
      begin
        @(posedge rst_core_n);
        @(posedge clk_cfg);
        cfg_access(1'b0, 8'h08, 32'h0, rdata, cycles);
        if (rdata[15:0] !== 16'h7fff) fail($sformatf("resets: COEF0 after rst_core_n reads %h", rdata));
      end
    join
    wait_ready();
    write_coefs();
    cfg_expect(8'h01, 32'h1, 32'h1, "CTRL after rst_core_n");
    cfg_expect(8'h04, 32'h3ff, 32'h0, "TRK_ID after rst_core_n");
    trk_read(ids[0], "entry after rst_core_n");
    reopen(48, ids);
    wait_window(3, 9000);
    traffic_reports(5, ids, 48);
    check_errors("errors after rst_core_n");

    // all three from a random point of the traffic
    wait_edges(rnd_range(0, 900));
    fork
      core_reset(160.0 + rnd_range(0, 100));
      begin
        #(rnd_range(0, 100000) * 0.001);
        rst_cfg_n = 1'b0;
        #(160.0 + rnd_range(0, 100));
        rst_cfg_n = 1'b1;
      end
      begin
        #(rnd_range(0, 100000) * 0.001);
        rst_ft_n = 1'b0;
        #(40.0 + rnd_range(0, 100));
        rst_ft_n = 1'b1;
      end
    join
    wait_ready();
    write_coefs();
    cfg_expect(8'h00, 32'hffffff00, 32'h47430100, "ID after all resets");
    reopen(48, ids);
    wait_window(2, 9000);
    wait_window(3, 3000);
    ready_mode = 1;
    wait_edges(300);
    expect_count(1, 48, "after all resets");
    expect_count(2, 48, "after all resets");
  endtask

  task automatic test_cfgreset();
    logic [31:0] rdata;
    int cycles;
    logic [7:0] addr;
    start_epoch("tones");
    read_lanes();
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < 12; k++) begin
        cfg_write(8'h08, 32'h1234);
        cfg_write(8'h04, 32'h2a5);
        addr = pass == 1 ? 8'h04 : (k % 2 == 0 ? 8'h00 : 8'h08);
        fork
          cfg_access(1'b0, addr, 32'h0, rdata, cycles);
          begin
            @(posedge cfg_req);
            repeat (k) @(posedge clk_cfg);
            #(rnd_range(0, 39000) * 0.001);
            if (pass == 0) begin
              rst_core_n = 1'b0;
              #(160.0);
              rst_core_n = 1'b1;
            end else begin
              rst_cfg_n = 1'b0;
              #(160.0);
              rst_cfg_n = 1'b1;
            end
          end
        join
        if (addr == 8'h00 && rdata[31:8] !== 24'h474301)
          fail($sformatf("cfg reset at cycle %0d: ID reads %h", k, rdata));
        if (addr == 8'h08 && rdata[15:0] !== 16'h1234 && rdata[15:0] !== 16'h7fff)
          fail($sformatf("cfg reset at cycle %0d: COEF0 reads %h", k, rdata));
        if (addr == 8'h04 && rdata[9:0] !== 10'h2a5)
          fail($sformatf("cfg reset at cycle %0d: TRK_ID reads %h", k, rdata));
        wait_edges(20);
      end
    end
    cfg_expect(8'h11, 32'hffffffff, 32'h0, "RSVD1");
    cfg_write(8'h10, 32'hffffffff);
    cfg_expect(8'h10, 32'hffffffff, 32'h0, "RSVD0 after a write");
    cfg_write(8'h00, 32'h0);
    cfg_expect(8'h00, 32'hffffff00, 32'h47430100, "ID after a write");
    cfg_expect(8'h3f, 32'hffffffff, 32'h0, "unlisted address");
  endtask

  task automatic test_trkread();
    int evens[$];
    bit stream_on;
    int before_reports;
    start_epoch("tones");
    read_lanes();
    for (int id = 0; id < 1024; id += 2) evens.push_back(id);
    for (int k = 0; k < 512; k++) push_report(0, evens[k], 16'(rnd_range(0, 1023)), 0);
    for (int id = 1; id < 64; id += 2) push_report(0, id, 16'(rnd_range(0, 1023)), 0);
    for (int k = 0; k < 16; k++) push_report(1, evens[k], random_update_arg(), 0);
    drain_reports(1200);
    start_feed(1, case_m + 2);
    drain_reports(2000);
    cfg_expect(8'h02, 32'h1, 32'h1, "STATUS ready");
    stream_on = 1'b1;
    fork
      while (stream_on) begin
        @(posedge clk_core);
        if (rq.size() < 2) begin
          int pick;
          pick = evens[rnd_range(0, 15)];
          push_report(1, pick, same_slew_arg(pick), 0);
        end
      end
      begin
        wait_window(1, 8000);
        for (int r = 0; r < 24; r++) begin
          before_reports = n_rpt_acc;
          trk_read(evens[r % 16], "indirect read under reports");
          if (n_rpt_acc - before_reports < 10) fail("trkread: reports stalled during an indirect read");
        end
        stream_on = 1'b0;
      end
    join
    drain_reports(100);
    if (slot_holds == 0) fail("trkread: rpt_ready never dropped for an indirect read slot");
    wait_blocks(case_m + 2, 20000);
    wait_edges(2000);
    for (int m = 2; m < case_m - 1; m++) expect_count(m, open_count() < capacity() ? open_count() : capacity(), "trkread");
    for (int k = 0; k < 6; k++) trk_read(evens[k], "entry after the stream");
    trk_read_dropped(evens);
  endtask

  // A TRK_ENTRY read raised after clk_cfg edge c and dropped after edge c+1 to c+4, before cfg_ack rose, is
  // performed and not acknowledged. The write raised after edge c+drop+1 and the reads after it get their own
  // acknowledge and data. The clk_core phase at the request moves by 1.54 ns with each clk_cfg cycle.
  task automatic trk_read_dropped(ref int ids[$]);
    int drops_at[5];
    logic [31:0] rdata;
    int cycles;
    int id;
    int next_id;
    bit acked;
    drops_at = '{0, 0, 0, 0, 0};
    for (int pass = 0; pass < 8; pass++) begin
      for (int drop = 1; drop <= 4; drop++) begin
        id = ids[rnd_range(0, 15)];
        next_id = ids[rnd_range(0, 15)];
        cfg_write(8'h04, 32'(id));
        repeat (rnd_range(0, 3)) @(posedge clk_cfg);
        @(negedge clk_cfg);
        cfg_req = 1'b1;
        cfg_we = 1'b0;
        cfg_addr = 8'h05;
        cfg_wdata = rnd();
        acked = 1'b0;
        // cfg_ack is read just after each edge, so an acknowledge that rises at edge c+drop ends a complete read
        for (int k = 1; k <= drop && !acked; k++) begin
          @(posedge clk_cfg);
          #1;
          acked = cfg_ack === 1'b1;
        end
        @(negedge clk_cfg);
        cfg_req = 1'b0;
        cfg_we = rnd();
        cfg_addr = rnd();
        cfg_wdata = rnd();
        if (acked) begin
          // Acknowledged before the drop: a complete read
          for (int n = 0; n < 60 && cfg_ack === 1'b1; n++) @(posedge clk_cfg);
          continue;
        end
        drops_at[drop]++;
        @(posedge clk_cfg);
        #1;
        if (cfg_ack === 1'b1)
          fail($sformatf("cfg_ack high at edge c+%0d after a TRK_ENTRY read dropped after edge c+%0d", drop + 1, drop));
        cfg_access(1'b1, 8'h04, 32'(next_id), rdata, cycles);
        cfg_expect(8'h04, 32'hffffffff, 32'(next_id), $sformatf("TRK_ID written after a TRK_ENTRY read dropped after edge c+%0d", drop));
        trk_read(next_id, $sformatf("TRK_ENTRY after a read dropped after edge c+%0d", drop));
      end
    end
    for (int drop = 1; drop <= 4; drop++)
      if (drops_at[drop] == 0) fail($sformatf("trkread: no TRK_ENTRY read dropped after edge c+%0d", drop));
    $display("trkread: TRK_ENTRY reads dropped after edges c+1 to c+4: %0d %0d %0d %0d", drops_at[1], drops_at[2], drops_at[3], drops_at[4]);
  endtask

  task automatic test_gaps();
    int ids[$];
    int pick;
    longint off_request;
    longint off_ack;
    longint on_request;
    longint on_ack;
    int dark;
    int lit;
    start_epoch("tones");
    read_lanes();
    reopen(768, ids);
    drain_reports(4000);

    // long gaps in a sweep lead, mid-window, before the last start position,
    // before a window's first clock and at it
    hold_at.push_back(sample_of(2, 998));
    hold_at.push_back(sample_of(3, 400));
    hold_at.push_back(sample_of(5, 1014));
    hold_at.push_back(sample_of(6, 1022));
    hold_at.push_back(sample_of(8, 0));
    feed_gap_pct = 25;
    feed_gap_max = 40;
    start_feed(4, case_m + 2);
    while (nblk < case_m + 2) begin
      wait_edges(rnd_range(10, 40));
      if (rq.size() > 2) continue;
      pick = ids[rnd_range(0, 767)];
      if (rnd_range(0, 3) == 0) push_report(0, pick, 16'(rnd_range(0, 1023)), 0);
      else push_report(1, pick, same_slew_arg(pick), 0);
    end
    drain_reports(200);
    wait_edges(3000);
    if (long_gaps != 5) fail($sformatf("gaps: %0d long gaps fed, 5 planned", long_gaps));
    for (int m = 1; m < case_m; m++) expect_count(m, 768, "gaps");
    check_errors("gaps errors");

    // dispatch enable, over a feed with short gaps
    start_epoch("tones");
    read_lanes();
    reopen(96, ids);
    drain_reports(600);
    start_feed(4, case_m + 2);
    wait_blocks(4, 40000);
    off_request = edge_no;
    cfg_write(8'h01, 32'h0);
    off_ack = ack_rise_edge;
    cfg_expect(8'h01, 32'h1, 32'h0, "CTRL after a write of 0");
    wait_blocks(7, 40000);
    on_request = edge_no;
    cfg_write(8'h01, 32'h1);
    on_ack = ack_rise_edge;
    wait_blocks(case_m + 2, 60000);
    wait_edges(3000);
    dark = 0;
    lit = 0;
    for (int m = 1; m < case_m; m++) begin
      longint first_e3;
      longint last_e3;
      first_e3 = sweep_e3(m, 0) - 4;
      last_e3 = sweep_e3(m, 1023) + 4;
      if (first_e3 > off_ack && last_e3 < on_request) begin
        expect_count(m, 0, "dispatch enable 0");
        dark++;
      end else if (last_e3 < off_request || first_e3 > on_ack) begin
        expect_count(m, 96, "dispatch enable 1");
        if (first_e3 > on_ack) lit++;
      end else if (beat_count[m] > 96) begin
        fail($sformatf("gaps: block %0d has %0d beats for 96 open bursts", m, beat_count[m]));
      end
    end
    $display("gaps: %0d windows swept with dispatch disabled, %0d after it was enabled again", dark, lit);
    if (dark == 0 || lit == 0) fail("gaps: no window was swept wholly while dispatch was disabled, or wholly after");
  endtask

  task automatic test_tone1();
    int ids[$];
    start_epoch("tone_bin1");
    read_lanes();
    if (window_line(1, 1021) == '0 || window_line(1, 1021) == window_line(1, 512))
      fail("tone_bin1: the case has no distinct window at base 1021");
    for (int k = 0; k < 12; k++) begin
      ids.push_back(100 + 7 * k);
      push_report(0, 100 + 7 * k, 16'((1022 + k) % 1024), 0);
    end
    ids.push_back(700);
    push_report(0, 700, 16'd516, 0);
    start_feed(1, case_m + 2);
    wait_blocks(case_m + 2, 9000);
    wait_edges(2500);
    for (int m = 1; m < case_m; m++) expect_count(m, 13, "tone at bin 1");
  endtask

  // RUN
  initial begin
    real watchdog_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", core_half)) core_half = 9.615;
    core_half = core_half / 2.0;
    rng_state = 32'h9e3779b9 ^ 32'(seed * 7919 + 17);
    void'(rnd());
    core_phase = rnd_range(0, 9000) * 0.001;
    ft_phase = rnd_range(0, 9000) * 0.001;
    cfg_phase = rnd_range(0, 39000) * 0.001;
    epoch_reset();
    fork
      begin
        #(core_phase);
        forever #(core_half) clk_core = ~clk_core;
      end
      begin
        #(ft_phase);
        forever #(ft_half) clk_ft = ~clk_ft;
      end
      begin
        #(cfg_phase);
        forever #(cfg_half) clk_cfg = ~clk_cfg;
      end
    join_none
    watchdog_ns = 2500000.0;
    fork
      begin
        #(watchdog_ns);
        fail("watchdog: the run did not end");
        $display("BENCH FAIL: %0d failures", fails);
        $finish;
      end
    join_none
    // The resets start high so that their falling edge clears a random start state.
    #(1.0);
    rst_core_n = 1'b0;
    rst_ft_n = 1'b0;
    rst_cfg_n = 1'b0;
    // Flops whose synchronized reset starts low clear at their first clock edge.
    #(64.0);
    checks_on = 1'b1;
    #(136.0);
    rst_ft_n = 1'b1;
    rst_cfg_n = 1'b1;
    #(100.0);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "reports": test_reports();
      "slew": test_slew();
      "sets": test_sets();
      "backpressure": test_backpressure();
      "input": test_input();
      "resets": test_resets();
      "cfgreset": test_cfgreset();
      "trkread": test_trkread();
      "tone1": test_tone1();
      "gaps": test_gaps();
      default: fail({"unknown test ", test_name});
    endcase
    if (ft_checked < 100) fail("feed-through checked on fewer than 100 clk_ft edges");
    if (test_name != "cfgreset" && total_beats == 0) fail("no beat was checked");
    $display("checked %0d beats, %0d reports, %0d feed-through edges", total_beats, n_rpt_acc, ft_checked);
    if (fails == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", fails);
    $finish;
  end

endmodule
