// Unit testbench of the burst tracker and the dispatcher with emulated lanes.
`timescale 1ns/1ps

module tb_tracker;

  localparam int N_LANES = 6;
  localparam int SWEEP_LEAD = 64;
  localparam int QUEUE_DEPTH = 128;
  localparam int LAST_START_COUNT = 1017;
  localparam int STRIDE_INVERSE = 21;      // 317 x 21 = 1 mod 512
  localparam int RING = 64;

  // CLOCK AND RESET
  real       period_ns = 9.615;
  logic      clk = 1'b0;
  logic      rst_n = 1'b0;
  longint    cyc = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cyc <= cyc + 1;

  // DUT
  logic                  spec_valid = 1'b0;
  logic [9:0]            spec_pos = '0;
  logic                  spec_parity = 1'b0;
  logic                  spec_discard = 1'b0;
  logic                  rpt_valid = 1'b0;
  logic [27:0]           rpt_data = '0;
  logic                  rpt_ready;
  logic                  trk_rd_req = 1'b0;
  logic [9:0]            trk_rd_id = '0;
  logic                  trk_rd_done;
  logic [31:0]           trk_rd_data;
  logic                  trk_ready;
  logic                  rpt_bad_op;
  logic [3:0]            status_block;
  logic                  ctrl_enable = 1'b1;
  logic [N_LANES-1:0]    lane_ready = '0;
  logic [N_LANES-1:0]    lane_start;
  logic [10*N_LANES-1:0] lane_job_id;
  logic [10*N_LANES-1:0] lane_job_base;
  logic [N_LANES-1:0]    lane_job_parity;
  logic [4*N_LANES-1:0]  lane_job_block;
  logic                  dsp_overrun;

  logic                  job_valid;
  logic [9:0]            job_id;
  logic [9:0]            job_center;
  logic [3:0]            job_block;
  logic                  upd_valid;
  logic [9:0]            upd_id;
  logic                  upd_open;
  logic [9:0]            upd_center;

  chan_tracker #(
    .SWEEP_LEAD (SWEEP_LEAD)
  ) u_tracker (
    .clk          (clk),
    .rst_n        (rst_n),
    .spec_valid   (spec_valid),
    .spec_pos     (spec_pos),
    .spec_discard (spec_discard),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data),
    .rpt_ready    (rpt_ready),
    .trk_rd_req   (trk_rd_req),
    .trk_rd_id    (trk_rd_id),
    .trk_rd_done  (trk_rd_done),
    .trk_rd_data  (trk_rd_data),
    .trk_ready    (trk_ready),
    .rpt_bad_op   (rpt_bad_op),
    .status_block (status_block),
    .job_valid    (job_valid),
    .job_id       (job_id),
    .job_center   (job_center),
    .job_block    (job_block),
    .upd_valid    (upd_valid),
    .upd_id       (upd_id),
    .upd_open     (upd_open),
    .upd_center   (upd_center)
  );

  chan_dispatch #(
    .N_LANES     (N_LANES),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_dispatch (
    .clk             (clk),
    .rst_n           (rst_n),
    .spec_valid      (spec_valid),
    .spec_pos        (spec_pos),
    .spec_parity     (spec_parity),
    .ctrl_enable     (ctrl_enable),
    .job_valid       (job_valid),
    .job_id          (job_id),
    .job_center      (job_center),
    .job_block       (job_block),
    .upd_valid       (upd_valid),
    .upd_id          (upd_id),
    .upd_open        (upd_open),
    .upd_center      (upd_center),
    .lane_ready      (lane_ready),
    .lane_start      (lane_start),
    .lane_job_id     (lane_job_id),
    .lane_job_base   (lane_job_base),
    .lane_job_parity (lane_job_parity),
    .lane_job_block  (lane_job_block),
    .dsp_overrun     (dsp_overrun)
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR clock %0d: %s", cyc, message);
  endfunction

  // RANDOM NUMBERS
  logic [31:0] rng = 32'h1234_5678;

  function automatic int unsigned random_word();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // The drivers have their own generators, so that the order of processes in one time step changes nothing
  logic [31:0] feed_rng = 32'h0bad_cafe;
  logic [31:0] noise_rng = 32'h5eed_1e55;

  function automatic logic [31:0] next_state(logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  // REFERENCE ARITHMETIC
  function automatic int sext(int value, int bits);
    int masked;
    masked = value & ((1 << bits) - 1);
    return (masked >= (1 << (bits - 1))) ? masked - (1 << bits) : masked;
  endfunction

  function automatic logic [31:0] pack_entry(int is_open, int slew, int offset, int center);
    return {1'(is_open), 8'(slew), 13'(offset), 10'(center)};
  endfunction

  function automatic logic [31:0] step_entry(logic [31:0] word, int addend, int slew);
    int offset;
    int center;
    int total;
    offset = sext(int'(word[22:10]), 13);
    center = int'(word[9:0]);
    total = offset + addend;
    if (total > 4095) total = 4095;
    if (total < -4096) total = -4096;
    if (total >= 2048) begin
      center = (center + 1) % 1024;
      total = total - 4096;
    end else if (total < -2048) begin
      center = (center + 1023) % 1024;
      total = total + 4096;
    end
    return pack_entry(int'(word[31]), slew, total, center);
  endfunction

  function automatic logic [31:0] report_result(logic [31:0] word, int op, int arg);
    case (op)
      0: return pack_entry(1, 0, 0, arg & 1023);
      1: return step_entry(word, 16 * sext(arg, 8), sext(arg >> 8, 8));
      2: return 32'd0;
      default: return word;
    endcase
  endfunction

  function automatic int base_of(logic [31:0] word);
    return (int'(word[9:0]) + 1020) % 1024;
  endfunction

  function automatic int sweep_id(int step, int window);
    int half;
    half = (317 * (step >> 1) + (window % 512)) % 512;
    return half * 2 + (step & 1);
  endfunction

  // Step at which the sweep of a window visits an id
  function automatic int sweep_step_of(int id, int window);
    int half;
    half = ((id >> 1) - (window % 512) + 1024) % 512;
    return 2 * ((half * STRIDE_INVERSE) % 512) + (id & 1);
  endfunction

  // REFERENCE STATE
  logic [31:0] ref_entry [1024];
  logic        job_pending [2][1024];
  int          job_window [2][1024];
  int          job_base [2][1024];
  logic        job_touched [2][1024];
  int          window_starts [int];
  int          window_jobs [int];
  int          window_replaced [int];

  // Sweep operations by E0 edge, reports by E3 edge
  logic        sweep_valid_at [RING];
  longint      sweep_edge_at [RING];
  int          sweep_id_at [RING];
  int          sweep_window_at [RING];
  logic        report_valid_at [RING];
  longint      report_edge_at [RING];
  int          report_op_at [RING];
  int          report_id_at [RING];
  int          report_arg_at [RING];

  // Distance coverage: E0 of a report minus E0 of the sweep on the same id, and acceptance minus the sweep's read
  longint      last_sweep_e0 [1024];
  longint      last_report_e0 [1024];
  longint      last_report_accept [1024];
  int          e0_distance_hits [int];
  int          accept_distance_hits [int];

  // FEED STATE
  int          spectrum = -1;
  int          open_window = -1;
  int          last_emitted = 1023;
  logic        sweep_armed = 1'b0;

  // TEST SETTINGS
  string       test_name = "random";
  int          feed_period = 1;           // 1 full feed, 2 one position every two clocks
  int          feed_gap_percent = 0;      // random stalls
  logic        feed_on = 1'b0;
  logic        expect_full_service = 1'b0;
  int          expect_window_starts = -1;
  int          check_from_window = 1;
  int          overruns = 0;
  logic        check_overrun = 1'b0;      // dsp_overrun checked in every clock
  longint      overrun_due_clock = -1;
  logic        overrun_due = 1'b0;
  int          overrun_due_window = -1;
  int          overrun_due_waiting = 0;
  int          overrun_windows [2];       // windows that closed without and with waiting jobs
  int          bad_op_expected = 0;
  int          bad_op_seen = 0;
  int          accepted_reports = 0;
  int          max_report_latency_bound = 0;
  int          read_count = 0;
  int          max_read_clocks = 0;
  int          read_low_clocks = 0;
  int          max_read_low = 0;

  // REPORT DRIVER
  logic [27:0] report_queue_data [$];
  longint      report_queue_clock [$];
  logic        report_accepted_now = 1'b0;

  // The queue is kept in order of the clock at which each report is first presented;
  // the head stays in place while it is presented.
  task automatic send_report(int op, int id, int arg, longint at_clock = 0);
    int index;
    int first;
    first = rpt_valid ? 1 : 0;
    index = report_queue_clock.size();
    while (index > first && report_queue_clock[index - 1] > at_clock)
      index--;
    report_queue_data.insert(index, {2'(op), 10'(id), 16'(arg)});
    report_queue_clock.insert(index, at_clock);
  endtask

  always @(posedge clk) begin
    #1;
    if (report_accepted_now) begin
      void'(report_queue_data.pop_front());
      void'(report_queue_clock.pop_front());
    end
    if (report_queue_data.size() > 0 && cyc >= report_queue_clock[0]) begin
      rpt_valid <= 1'b1;
      rpt_data <= report_queue_data[0];
    end else begin
      rpt_valid <= 1'b0;
      noise_rng = next_state(noise_rng);
      rpt_data <= 28'(noise_rng);
    end
  end

  // READ DRIVER
  int          read_queue [$];
  logic        read_active = 1'b0;
  logic        read_seen_done = 1'b0;
  longint      read_start_clock = 0;
  int          read_id_active = 0;

  task automatic request_read(int id);
    read_queue.push_back(id);
  endtask

  always @(posedge clk) begin
    #1;
    if (read_active && read_seen_done) begin
      trk_rd_req <= 1'b0;
      read_active = 1'b0;
      read_seen_done = 1'b0;
    end else if (!read_active && !trk_rd_req && read_queue.size() > 0) begin
      read_id_active = read_queue.pop_front();
      trk_rd_id <= 10'(read_id_active);
      trk_rd_req <= 1'b1;
      read_active = 1'b1;
      read_start_clock = cyc;
    end
  end

  // LANES
  // A lane started in clock t is ready again in clock t+8, unless it holds 5
  // results that the output has not taken. The output takes one finished result
  // per clock into its 4-word FIFO, which gives one word per clock while
  // out_ready is high.
  localparam int LANE_RESULTS = 5;
  localparam int RESULT_CLOCKS = 25;
  localparam int FIFO_WORDS = 4;

  logic   out_ready = 1'b1;
  int     lane_busy [N_LANES];
  longint done_at [N_LANES][8];          // finishing clocks of results not yet taken
  int     done_head [N_LANES];
  int     done_count [N_LANES];
  int     fifo_words = 0;

  always @(posedge clk) begin
    logic taken;
    if (!rst_n) begin
      fifo_words = 0;
    end else begin
      if (out_ready && fifo_words > 0)
        fifo_words--;
      taken = 1'b0;
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (!taken && fifo_words < FIFO_WORDS && done_count[lane] > 0 && done_at[lane][done_head[lane]] <= cyc) begin
          done_head[lane] = (done_head[lane] + 1) % 8;
          done_count[lane]--;
          fifo_words++;
          taken = 1'b1;
        end
      end
    end
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (!rst_n) begin
        lane_busy[lane] = 0;
        done_head[lane] = 0;
        done_count[lane] = 0;
        lane_ready[lane] <= 1'b0;
      end else if (lane_start[lane] && lane_ready[lane]) begin
        lane_busy[lane] = 7;
        done_at[lane][(done_head[lane] + done_count[lane]) % 8] = cyc + RESULT_CLOCKS;
        done_count[lane]++;
        lane_ready[lane] <= 1'b0;
      end else if (lane_busy[lane] > 0) begin
        lane_busy[lane]--;
        lane_ready[lane] <= (lane_busy[lane] == 0) && (done_count[lane] < LANE_RESULTS);
      end else begin
        lane_ready[lane] <= done_count[lane] < LANE_RESULTS;
      end
    end
  end

  // FEED DRIVER
  // A position is emitted every feed_period clocks, less random stalls.
  int     feed_phase = 0;
  int     next_pos = 0;
  int     next_spectrum = 0;
  longint last_emit_clock = -1;
  longint last_emit_index = -1;

  always @(posedge clk) begin
    #1;
    spec_valid <= 1'b0;
    if (feed_on) begin
      feed_rng = next_state(feed_rng);
      if (feed_phase == 0 && int'(feed_rng % 100) >= feed_gap_percent) begin
        spec_valid <= 1'b1;
        spec_pos <= 10'(next_pos);
        spec_parity <= 1'(next_spectrum);
        spec_discard <= (next_spectrum == 0);
        last_emit_clock = cyc;
        last_emit_index = 1024 * next_spectrum + next_pos;
        if (next_pos == 1023) begin
          next_pos = 0;
          next_spectrum++;
        end else begin
          next_pos++;
        end
        feed_phase = (feed_period > 1) ? 1 : 0;
      end else if (feed_phase != 0) begin
        feed_phase = (feed_phase + 1) % feed_period;
      end
    end
  end

  // MONITOR AND REFERENCE
  // Everything is sampled in the middle of clock t: these are the values that edge t+1 takes.
  logic   accepted_previous = 1'b0;
  logic   trk_ready_previous = 1'b0;
  logic   ctrl_enable_previous = 1'b1;
  longint accept_edge;

  task automatic apply_e3(longint edge_number);
    int slot;
    int id;
    int window;
    int parity;
    logic [31:0] result;

    // Sweep whose E0 was three edges earlier
    slot = int'((edge_number - 3) % RING);
    if (sweep_valid_at[slot] && sweep_edge_at[slot] == edge_number - 3) begin
      sweep_valid_at[slot] = 1'b0;
      id = sweep_id_at[slot];
      window = sweep_window_at[slot];
      parity = window & 1;
      if (ref_entry[id][31]) begin
        result = step_entry(ref_entry[id], sext(int'(ref_entry[id][30:23]), 8), sext(int'(ref_entry[id][30:23]), 8));
        ref_entry[id] = result;
        if (window >= 1 && ctrl_enable_previous) begin
          job_pending[parity][id] = 1'b1;
          job_window[parity][id] = window;
          job_base[parity][id] = base_of(result);
          job_touched[parity][id] = 1'b0;
          window_jobs[window] = window_jobs.exists(window) ? window_jobs[window] + 1 : 1;
        end
      end
    end

    // Report
    slot = int'(edge_number % RING);
    if (report_valid_at[slot] && report_edge_at[slot] == edge_number) begin
      report_valid_at[slot] = 1'b0;
      id = report_id_at[slot];
      result = report_result(ref_entry[id], report_op_at[slot], report_arg_at[slot]);
      ref_entry[id] = result;
      for (int p = 0; p < 2; p++) begin
        if (job_pending[p][id]) begin
          if (!result[31]) begin
            job_pending[p][id] = 1'b0;
          end else begin
            job_base[p][id] = base_of(result);
            job_touched[p][id] = 1'b1;
          end
        end
      end
    end
  endtask

  task automatic finish_window(int window);
    int pending;
    int starts;
    pending = 0;
    for (int id = 0; id < 1024; id++) begin
      if (job_pending[window & 1][id] && job_window[window & 1][id] == window) begin
        pending++;
        job_pending[window & 1][id] = 1'b0;
      end
    end
    starts = window_starts.exists(window) ? window_starts[window] : 0;
    $display("window %0d: jobs %0d, starts %0d, dropped %0d, replaced %0d", window,
             window_jobs.exists(window) ? window_jobs[window] : 0, starts, pending,
             window_replaced.exists(window) ? window_replaced[window] : 0);
    if (window >= check_from_window) begin
      if (expect_full_service && pending != 0)
        fail($sformatf("window %0d left %0d jobs unserved", window, pending));
      if (expect_window_starts >= 0 && starts != expect_window_starts)
        fail($sformatf("window %0d had %0d starts, expected %0d", window, starts, expect_window_starts));
    end
  endtask

  always @(negedge clk) begin
    if (!rst_n) begin
      accepted_previous = 1'b0;
    end else begin
      int   count_now;
      int   id;
      int   op;
      int   arg;
      int   memory;
      int   e0;
      int   slot;
      int   window;
      int   step;

      // Indirect read: the value of the read's E3, which is edge t-1
      if (trk_rd_done) begin
        if (!read_active || read_seen_done)
          fail("trk_rd_done without a read");
        else if (trk_rd_data !== ref_entry[read_id_active])
          fail($sformatf("read of id %0d gave %08x, expected %08x", read_id_active, trk_rd_data, ref_entry[read_id_active]));
        if (int'(cyc - read_start_clock) > max_read_clocks)
          max_read_clocks = int'(cyc - read_start_clock);
        read_seen_done = 1'b1;
        read_count++;
      end

      apply_e3(cyc - 1);

      // Window state from the position of this clock
      if (spec_valid) begin
        if (spec_pos == 10'd0) begin
          spectrum++;
          if (open_window >= 0)
            finish_window(open_window);
          open_window = spectrum - 1;
        end
      end
      count_now = spec_valid ? int'(spec_pos) + 1 : last_emitted + 1;

      // Overrun: the window closes in the clock that emits the 1,018th position of
      // the next spectrum; dsp_overrun is high two clocks later exactly when a job
      // of that window still waits. No job finds the queue
      // full in the tests that check it.
      if (check_overrun) begin
        if (cyc == overrun_due_clock) begin
          $display("window %0d closes with %0d jobs waiting, dsp_overrun %b", overrun_due_window, overrun_due_waiting, dsp_overrun);
          if (dsp_overrun !== overrun_due)
            fail($sformatf("dsp_overrun %b at the close of window %0d with %0d jobs waiting", dsp_overrun, overrun_due_window, overrun_due_waiting));
          overrun_windows[overrun_due]++;
        end else if (dsp_overrun !== 1'b0) begin
          fail($sformatf("dsp_overrun %b in clock %0d, which closes no window", dsp_overrun, cyc));
        end
      end
      if (spec_valid && spec_pos == 10'(LAST_START_COUNT) && open_window >= 0) begin
        overrun_due_waiting = 0;
        for (int job = 0; job < 1024; job++)
          if (job_pending[open_window & 1][job] && job_window[open_window & 1][job] == open_window)
            overrun_due_waiting++;
        overrun_due_clock = cyc + 2;
        overrun_due = overrun_due_waiting != 0;
        overrun_due_window = open_window;
      end

      // Lane starts
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (lane_start[lane]) begin
          int parity;
          int base;
          id = int'(lane_job_id[10*lane +: 10]);
          base = int'(lane_job_base[10*lane +: 10]);
          parity = open_window & 1;
          if (!lane_ready[lane])
            fail($sformatf("lane %0d started while not ready", lane));
          if (open_window < 0 || count_now > LAST_START_COUNT)
            fail($sformatf("lane %0d started outside the start rule (count %0d)", lane, count_now));
          else if (int'(lane_job_parity[lane]) != parity || int'(lane_job_block[4*lane +: 4]) != (open_window & 15))
            fail($sformatf("lane %0d job parity/block %0d/%0d in window %0d", lane, lane_job_parity[lane], lane_job_block[4*lane +: 4], open_window));
          else if (!job_pending[parity][id] || job_window[parity][id] != open_window)
            fail($sformatf("lane %0d started id %0d with no waiting job in window %0d", lane, id, open_window));
          else if (base != job_base[parity][id])
            fail($sformatf("lane %0d id %0d base %0d, expected %0d", lane, id, base, job_base[parity][id]));
          else begin
            job_pending[parity][id] = 1'b0;
            window_starts[open_window] = window_starts.exists(open_window) ? window_starts[open_window] + 1 : 1;
            if (job_touched[parity][id])
              window_replaced[open_window] = window_replaced.exists(open_window) ? window_replaced[open_window] + 1 : 1;
          end
        end
      end

      // Sweep step of this position: E0 at edge t+4
      if (spec_valid) begin
        step = (int'(spec_pos) + SWEEP_LEAD) % 1024;
        window = (int'(spec_pos) >= 1024 - SWEEP_LEAD) ? spectrum : spectrum - 1;
        if (step == 0 && window == 0)
          sweep_armed = 1'b1;
        if (sweep_armed && window >= 0) begin
          id = sweep_id(step, window);
          slot = int'((cyc + 4) % RING);
          sweep_valid_at[slot] = 1'b1;
          sweep_edge_at[slot] = cyc + 4;
          sweep_id_at[slot] = id;
          sweep_window_at[slot] = window;
          last_sweep_e0[id] = cyc + 4;
          if (cyc + 4 - last_report_e0[id] <= 4)
            e0_distance_hits[int'(last_report_e0[id] - (cyc + 4))]++;
          if (cyc + 5 - last_report_accept[id] <= 4)
            accept_distance_hits[int'(last_report_accept[id] - (cyc + 5))]++;
        end
        last_emitted = int'(spec_pos);
      end

      // Report acceptance at edge t+1
      report_accepted_now = rpt_valid & rpt_ready;
      if (accepted_previous && rpt_ready)
        fail("rpt_ready high in the clock after an accepted report");
      if (!trk_ready && rpt_ready)
        fail("rpt_ready high during the clear");
      if (trk_ready_previous && !rpt_ready && !accepted_previous) begin
        if (!read_active || read_seen_done)
          fail("rpt_ready low with no report and no read");
        read_low_clocks++;
        if (read_low_clocks > max_read_low)
          max_read_low = read_low_clocks;
      end
      if (!read_active)
        read_low_clocks = 0;
      if (rpt_valid && rpt_ready) begin
        accept_edge = cyc + 1;
        op = int'(rpt_data[27:26]);
        id = int'(rpt_data[25:16]);
        arg = int'(rpt_data[15:0]);
        accepted_reports++;
        if (op == 3) begin
          bad_op_expected++;
        end else begin
          memory = id & 1;
          slot = int'(accept_edge % RING);
          e0 = int'(accept_edge);
          if (sweep_valid_at[slot] && sweep_edge_at[slot] == accept_edge && (sweep_id_at[slot] & 1) == memory)
            e0 = e0 + 1;
          slot = (e0 + 3) % RING;
          if (report_valid_at[slot] && report_edge_at[slot] == longint'(e0 + 3))
            fail("reference: two reports in one E3");
          report_valid_at[slot] = 1'b1;
          report_edge_at[slot] = e0 + 3;
          report_op_at[slot] = op;
          report_id_at[slot] = id;
          report_arg_at[slot] = arg;
          if (e0 + 4 - int'(accept_edge) > max_report_latency_bound)
            max_report_latency_bound = e0 + 4 - int'(accept_edge);
          if (e0 - last_sweep_e0[id] <= 4)
            e0_distance_hits[int'(e0 - last_sweep_e0[id])]++;
          if (accept_edge - (last_sweep_e0[id] + 1) <= 4)
            accept_distance_hits[int'(accept_edge - (last_sweep_e0[id] + 1))]++;
          last_report_e0[id] = e0;
          last_report_accept[id] = accept_edge;
        end
      end
      accepted_previous = rpt_valid & rpt_ready;

      if (rpt_bad_op)
        bad_op_seen++;
      if (dsp_overrun)
        overruns++;
      ctrl_enable_previous = ctrl_enable;
      trk_ready_previous = trk_ready;
    end
  end

  // TEST HELPERS
  // The test thread acts 2 ns after each edge, after the drivers
  task automatic tick();
    @(posedge clk);
    #2;
  endtask

  task automatic wait_clocks(int clocks);
    repeat (clocks) tick();
  endtask

  task automatic wait_reports();
    while (report_queue_data.size() > 0)
      tick();
    wait_clocks(8);
  endtask

  task automatic wait_reads();
    while (read_queue.size() > 0 || read_active)
      tick();
    wait_clocks(2);
  endtask

  // Clock in which a position is emitted, for a periodic feed without stalls
  function automatic longint position_clock(int spectrum_number, int position);
    return last_emit_clock + longint'(feed_period) * (1024 * spectrum_number + position - last_emit_index);
  endfunction

  // Clock of the sweep's read (E1) of an id in a window
  function automatic longint sweep_read_clock(int id, int window);
    int step;
    int position;
    int spectrum_number;
    step = sweep_step_of(id, window);
    position = (step + 1024 - SWEEP_LEAD) % 1024;
    spectrum_number = (step < SWEEP_LEAD) ? window : window + 1;
    return position_clock(spectrum_number, position) + 5;
  endfunction

  task automatic open_id(int id);
    int center;
    int arg;
    center = random_below(1024);
    arg = random_word() & 16'hffff;
    send_report(0, id, center);
    send_report(1, id, arg);
  endtask

  task automatic reset_and_clear();
    rst_n = 1'b0;
    wait_clocks(5);
    @(negedge clk);
    rst_n = 1'b1;
    wait_clocks(2);
    if (trk_ready)
      fail("trk_ready high right after reset");
    while (!trk_ready)
      tick();
    wait_clocks(2);
  endtask

  task automatic start_feed();
    feed_on = 1'b1;
    while (last_emit_clock < 0)
      tick();
  endtask

  task automatic wait_spectrum(int spectrum_number);
    while (spectrum < spectrum_number)
      tick();
  endtask

  task automatic stop_feed_and_read_all();
    feed_on = 1'b0;
    wait_reports();
    wait_clocks(16);
    for (int id = 0; id < 1024; id++)
      request_read(id);
    wait_reads();
  endtask

  function automatic int random_op();
    int pick;
    pick = random_below(16);
    if (pick < 2) return 0;
    if (pick < 13) return 1;
    if (pick < 15) return 2;
    return 3;
  endfunction

  function automatic int random_update_arg();
    // Small slews with an occasional large addend, so that centers step both ways
    int slew;
    int addend;
    slew = random_below(64) - 32;
    if (random_below(4) == 0)
      addend = random_below(256);
    else
      addend = random_below(16) - 8;
    return ((slew & 255) << 8) | (addend & 255);
  endfunction

  // Reports aimed at acceptance distances from the sweep's read of their ids
  task automatic aim_reports(int window, int first_id, int id_step, int count, int low, int high, logic closes);
    longint read_clock;
    int id;
    int distance;
    int op;
    int arg;
    for (int target = 0; target < count; target++) begin
      distance = low + target % (high - low + 1);
      id = (first_id + id_step * target) % 1024;
      read_clock = sweep_read_clock(id, window);
      op = closes ? target % 3 : 1;
      if (read_clock + distance - 1 > cyc + 4)
        arg = (op == 0) ? random_below(1024) : random_update_arg();
        send_report(op, id, arg, read_clock + distance - 1);
    end
  endtask

  task automatic print_distances();
    foreach (e0_distance_hits[distance])
      $display("E0 distance %0d: %0d reports", distance, e0_distance_hits[distance]);
    foreach (accept_distance_hits[distance])
      $display("acceptance distance %0d: %0d reports", distance, accept_distance_hits[distance]);
  endtask

  // TESTS
  // R2, R3: reports at every distance from -4 to +4 clocks of the sweep's read of the same id
  task automatic test_hazards();
    for (int id = 0; id < 1024; id++)
      open_id(id);
    wait_reports();
    start_feed();
    for (int window = 2; window <= 4; window++) begin
      wait_spectrum(window);
      wait_clocks(80);
      aim_reports(window, 1 + 6 * window, 10, 90, -4, 4, 1'b1);
      wait_reports();
      for (int target = 0; target < 90; target += 3)
        open_id((1 + 6 * window + 10 * target) % 1024);
    end
    // One position every three clocks, so that even E0 distances occur as well
    wait_spectrum(6);
    feed_period = 3;
    wait_clocks(12);
    for (int window = 7; window <= 8; window++) begin
      wait_spectrum(window);
      wait_clocks(80);
      aim_reports(window, 3 + 4 * window, 6, 150, -5, 5, 1'b0);
      wait_reports();
    end
    wait_spectrum(10);
    stop_feed_and_read_all();
    print_distances();
    for (int distance = -4; distance <= 4; distance++) begin
      if (distance != 0 && !e0_distance_hits.exists(distance))
        fail($sformatf("no report at E0 distance %0d", distance));
      if (!accept_distance_hits.exists(distance))
        fail($sformatf("no report at acceptance distance %0d", distance));
    end
  endtask

  // R4: 16 back-to-back even-id reports during a sweep of 1,024 open entries, and both parities
  // in the last 4 clocks of the sweep's window and of the read window
  task automatic test_burst();
    longint edge_clock;
    int id;
    int arg;
    for (int id = 0; id < 1024; id++)
      open_id(id);
    wait_reports();
    start_feed();
    for (int window = 2; window <= 7; window++) begin
      wait_spectrum(window);
      wait_clocks(100 + 37 * window);
      for (int index = 0; index < 16; index++) begin
        id = 2 * random_below(512);
        arg = random_update_arg();
        send_report(1, id, arg, cyc + 2);
      end
      wait_reports();
      // Sweep steps 1020 to 1023 issue E0 at these positions plus 4 clocks
      edge_clock = position_clock(window + 1, 1020 - SWEEP_LEAD) + 4;
      for (int index = 0; index < 4; index++) begin
        id = (2 * random_below(512)) | ((index + window) & 1);
        arg = random_update_arg();
        send_report(1, id, arg, edge_clock + index - 1 + (window & 1));
      end
      edge_clock = position_clock(window + 1, 1020);
      for (int index = 0; index < 4; index++) begin
        id = (2 * random_below(512)) | ((index + window) & 1);
        arg = random_update_arg();
        send_report(index == 3 ? 2 : 1, id, arg, edge_clock + index - 1);
      end
    end
    wait_spectrum(9);
    stop_feed_and_read_all();
  endtask

  // Windows per block: every open id gets a job, and 128 x N_LANES lanes start per window
  task automatic test_sets(int kind);
    int opened;
    int id;
    logic [1023:0] chosen;
    chosen = '0;
    opened = 0;
    case (kind)
      0: for (id = 0; id < 768; id++) chosen[id] = 1'b1;
      1: while (opened < 768) begin
           id = random_below(1024);
           if (!chosen[id]) begin
             chosen[id] = 1'b1;
             opened++;
           end
         end
      2: for (id = 0; id < 1024; id++) chosen[id] = (id % 8) < 6;
      default: chosen = '1;
    endcase
    for (id = 0; id < 1024; id++)
      if (chosen[id])
        open_id(id);
    wait_reports();
    expect_window_starts = 128 * N_LANES;
    expect_full_service = (kind != 3);
    start_feed();
    // Updates keep flowing on open ids
    for (int window = 1; window <= 5; window++) begin
      wait_spectrum(window);
      for (int index = 0; index < 100; index++) begin
        do id = random_below(1024); while (!chosen[id]);
        send_report(1, id, random_update_arg(), cyc + 10 * index);
      end
    end
    wait_spectrum(7);
    if (kind == 3 && overruns == 0)
      fail("no overrun with 1,024 open ids");
    if (kind != 3 && overruns != 0)
      fail($sformatf("%0d overruns with 768 open ids", overruns));
    stop_feed_and_read_all();
  endtask

  // Reports on ids whose jobs wait in the queue, preload or next-job registers
  task automatic test_queue();
    longint read_clock;
    int id;
    int op;
    int arg;
    int delay;
    for (id = 0; id < 768; id++)
      open_id(id);
    wait_reports();
    expect_full_service = 1'b1;
    start_feed();
    for (int window = 1; window <= 6; window++) begin
      wait_spectrum(window);
      wait_clocks(40);
      for (int target = 0; target < 150; target++) begin
        id = (window * 97 + target * 5) % 768;
        read_clock = sweep_read_clock(id, window);
        op = (target % 5 == 4) ? 2 : (target % 5 == 3 ? 0 : 1);
        // After the sweep's E3 and before the window opens or soon after
        arg = (op == 0) ? random_below(1024) : random_update_arg();
        delay = random_below(90);
        if (read_clock + 3 > cyc + 4)
          send_report(op, id, arg, read_clock + 3 + delay);
      end
      wait_reports();
      for (int target = 0; target < 150; target++) begin
        id = (window * 97 + target * 5) % 768;
        if (target % 5 == 4)
          open_id(id);
      end
    end
    wait_spectrum(8);
    for (int window = 1; window <= 6; window++)
      if (!window_replaced.exists(window) || window_replaced[window] == 0)
        fail($sformatf("no waiting job of window %0d had its base replaced", window));
    stop_feed_and_read_all();
  endtask

  // R10: indirect reads while even-id reports arrive at the full rate
  task automatic test_reads();
    int op;
    int id;
    int arg;
    for (int id = 0; id < 1024; id += 3)
      open_id(id);
    wait_reports();
    start_feed();
    wait_spectrum(1);
    for (int index = 0; index < 3000; index++) begin
      op = (random_below(8) == 0) ? 0 : 1;
      id = 2 * random_below(512);
      arg = random_update_arg();
      send_report(op, id, arg);
    end
    for (int index = 0; index < 150; index++) begin
      request_read(random_below(1024));
      wait_clocks(10 + random_below(30));
    end
    wait_reports();
    if (read_count < 150)
      fail("reads missing");
    stop_feed_and_read_all();
  endtask

  // Random reports, reads, feed stalls and dispatch enable
  task automatic test_random();
    int op;
    int id;
    int arg;
    int delay;
    for (int id = 0; id < 1024; id++)
      if (random_below(4) != 0)
        open_id(id);
    wait_reports();
    feed_gap_percent = 30;
    start_feed();
    for (int window = 1; window <= 6; window++) begin
      wait_spectrum(window);
      ctrl_enable = (window != 3);
      for (int index = 0; index < 500; index++) begin
        op = random_op();
        id = random_below(1024);
        arg = random_update_arg();
        delay = random_below(3);
        send_report(op, id, arg, cyc + 3 * index + delay);
      end
      for (int index = 0; index < 20; index++) begin
        request_read(random_below(1024));
        wait_clocks(random_below(60));
      end
    end
    wait_spectrum(8);
    stop_feed_and_read_all();
  endtask

  // 8 adjacent ids and one lone burst: every window serves each of them
  task automatic test_sparse();
    for (int id = 500; id < 508; id++)
      open_id(id);
    open_id(77);
    wait_reports();
    expect_full_service = 1'b1;
    expect_window_starts = 9;
    start_feed();
    wait_spectrum(12);
    stop_feed_and_read_all();
  endtask

  // S5: four bursts, and the output held for one block and later for twelve.
  // The jobs fill the lowest lanes, so the lanes take no new job within a
  // block or two of holding, and dsp_overrun follows every window close.
  task automatic test_overrun();
    for (int id = 300; id < 304; id++)
      open_id(id);
    wait_reports();
    check_overrun = 1'b1;
    start_feed();
    wait_spectrum(3);
    out_ready = 1'b0;
    wait_spectrum(4);
    out_ready = 1'b1;
    wait_spectrum(7);
    out_ready = 1'b0;
    wait_spectrum(19);
    out_ready = 1'b1;
    wait_spectrum(24);
    $display("windows closed without waiting jobs %0d, with waiting jobs %0d", overrun_windows[0], overrun_windows[1]);
    if (overrun_windows[1] < 8 || overrun_windows[0] < 8)
      fail("the held output left too few windows of either kind");
    stop_feed_and_read_all();
  endtask

  task automatic run_test();
    case (test_name)
      "hazards":         test_hazards();
      "burst":           test_burst();
      "sets_contiguous": test_sets(0);
      "sets_random":     test_sets(1);
      "sets_strided":    test_sets(2);
      "sets_all":        test_sets(3);
      "queue":           test_queue();
      "reads":           test_reads();
      "random":          test_random();
      "sparse":          test_sparse();
      "overrun":         test_overrun();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // MAIN
  initial begin
    int seed;
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed))
      rng = 32'(seed) * 32'h9e37_79b9 + 32'h1;
    for (int id = 0; id < 1024; id++) begin
      ref_entry[id] = 32'd0;
      last_sweep_e0[id] = -100;
      last_report_e0[id] = -100;
      last_report_accept[id] = -100;
      for (int p = 0; p < 2; p++) begin
        job_pending[p][id] = 1'b0;
        job_window[p][id] = -1;
      end
    end
    for (int slot = 0; slot < RING; slot++) begin
      sweep_valid_at[slot] = 1'b0;
      report_valid_at[slot] = 1'b0;
    end
    reset_and_clear();
    run_test();
    $display("reports %0d, reads %0d, longest read %0d clocks, rpt_ready low for a read %0d clocks, overruns %0d",
             accepted_reports, read_count, max_read_clocks, max_read_low, overruns);
    $display("FIGURE report_latency %0d", max_report_latency_bound);
    if (bad_op_seen != bad_op_expected)
      fail($sformatf("rpt_bad_op pulses %0d, op-3 reports %0d", bad_op_seen, bad_op_expected));
    if (max_read_clocks > 12)
      fail($sformatf("indirect read took %0d clocks", max_read_clocks));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(20_000_000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
