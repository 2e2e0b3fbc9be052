// Unit testbench of the burst tracker, with the dispatcher or the bench's queue model behind it.
`timescale 1ns/1ps

module tb_tracker;

  localparam int N_LANES = 6;
  localparam int SWEEP_LEAD = 24;
  localparam int SWEEP_MARGIN = 10;
  localparam int QUEUE_DEPTH = 24;
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1) + 1;
  localparam int FIRST_STEP_POS = 1024 - SWEEP_LEAD;
  localparam int LAST_START_COUNT = 1017;
  localparam int STRIDE_INVERSE = 21;      // 317 x 21 = 1 mod 512
  localparam int RING = 64;
  localparam int HISTORY = 16384;          // clocks of per-clock history, more than one window at a third of the feed
  localparam int SLOTS = 8;                // window records held at once
  localparam int REPORT_BOUND = 5;
  localparam int READ_BOUND = 10;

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
  logic                  job_lost;
  logic [9:0]            job_id;
  logic [9:0]            job_center;
  logic [3:0]            job_block;
  logic                  upd_valid;
  logic [9:0]            upd_id;
  logic                  upd_open;
  logic [9:0]            upd_center;
  logic [COUNT_W-1:0]    queue_count;
  logic [2:0]            preload_room;
  logic                  open_parity;
  logic [COUNT_W-1:0]    dispatch_count;
  logic [2:0]            dispatch_room;
  logic                  dispatch_parity;

  // ROOM SOURCE
  // With use_model the bench's queue model takes the jobs and gives the tracker its room, and
  // chan_dispatch sees no job and no report.
  logic                  use_model = 1'b0;
  logic [COUNT_W-1:0]    model_count = '0;
  logic [2:0]            model_room = 3'(N_LANES);
  logic                  model_parity = 1'b1;

  assign queue_count = use_model ? model_count : dispatch_count;
  assign preload_room = use_model ? model_room : dispatch_room;
  assign open_parity = use_model ? model_parity : dispatch_parity;

  chan_tracker #(
    .SWEEP_LEAD   (SWEEP_LEAD),
    .SWEEP_MARGIN (SWEEP_MARGIN),
    .QUEUE_DEPTH  (QUEUE_DEPTH)
  ) u_tracker (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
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
    .job_lost     (job_lost),
    .job_id       (job_id),
    .job_center   (job_center),
    .job_block    (job_block),
    .upd_valid    (upd_valid),
    .upd_id       (upd_id),
    .upd_open     (upd_open),
    .upd_center   (upd_center),
    .queue_count  (queue_count),
    .preload_room (preload_room),
    .open_parity  (open_parity),
    .ctrl_enable  (ctrl_enable)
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
    .job_valid       (job_valid & ~use_model),
    .job_lost        (job_lost & ~use_model),
    .job_id          (job_id),
    .job_center      (job_center),
    .job_block       (job_block),
    .upd_valid       (upd_valid & ~use_model),
    .upd_id          (upd_id),
    .upd_open        (upd_open),
    .upd_center      (upd_center),
    .lane_ready      (lane_ready),
    .lane_start      (lane_start),
    .lane_job_id     (lane_job_id),
    .lane_job_base   (lane_job_base),
    .lane_job_parity (lane_job_parity),
    .lane_job_block  (lane_job_block),
    .dsp_overrun     (dsp_overrun),
    .queue_count     (dispatch_count),
    .preload_room    (dispatch_room),
    .open_parity     (dispatch_parity)
  );

  // MEMORY FACES
  // The bench watches the face registers at the pins of both macros: a port-1 load is an operation's
  // E0, and a port-0 load its E3.
  logic [1:0]  face_read_en;
  logic [8:0]  face_read_addr [2];
  logic [1:0]  face_write_en;
  logic [8:0]  face_write_addr [2];
  logic [31:0] face_write_data [2];

  assign face_read_en[0] = u_tracker.u_trk0.p1_en;
  assign face_read_en[1] = u_tracker.u_trk1.p1_en;
  assign face_read_addr[0] = u_tracker.u_trk0.p1_addr;
  assign face_read_addr[1] = u_tracker.u_trk1.p1_addr;
  assign face_write_en[0] = u_tracker.u_trk0.p0_en;
  assign face_write_en[1] = u_tracker.u_trk1.p0_en;
  assign face_write_addr[0] = u_tracker.u_trk0.p0_addr;
  assign face_write_addr[1] = u_tracker.u_trk1.p0_addr;
  assign face_write_data[0] = u_tracker.u_trk0.p0_wdata;
  assign face_write_data[1] = u_tracker.u_trk1.p0_wdata;

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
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

  function automatic logic [31:0] visit_result(logic [31:0] word);
    if (!word[31])
      return word;
    return step_entry(word, sext(int'(word[30:23]), 8), sext(int'(word[30:23]), 8));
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

  function automatic int ones(logic [1:0] mask);
    return int'(mask[0]) + int'(mask[1]);
  endfunction

  // REFERENCE STATE
  // Entries after every E3 seen so far, in the order of the E3 edges.
  logic [31:0] ref_entry [1024];
  longint      change_edge [1024];         // E3 of the last report that changed the open bit
  longint      close_edge [1024];          // E3 of the last report that closed an open entry

  // Dispatch reference (chan_dispatch behind the tracker)
  logic        job_pending [2][1024];
  int          job_window [2][1024];
  int          job_base [2][1024];
  logic        job_touched [2][1024];
  int          window_starts [int];
  int          window_jobs [int];
  int          window_replaced [int];

  // Reports accepted and not yet at E3, by memory
  typedef struct {
    longint accept;
    int     op;
    int     id;
    int     arg;
  } report_t;

  report_t     pending_report [2][$];

  // Distance coverage: E0 of a report less E0 of the sweep on the same id, and acceptance less the sweep's read
  longint      last_sweep_e0 [1024];
  longint      last_report_e0 [1024];
  longint      last_report_accept [1024];
  int          e0_distance_hits [int];
  int          accept_distance_hits [int];

  // E0 of each memory, from the port-1 face
  logic        e0_seen [2][RING];
  longint      e0_clock [2][RING];
  int          e0_address [2][RING];

  // Per-clock history: what the tracker saw in clock t, and the sweep operations whose E0 is edge t
  int          hist_count [HISTORY];
  int          hist_room [HISTORY];
  logic        hist_parity [HISTORY];
  int          hist_left [HISTORY];         // entries left of both memories, by the bench's count
  int          hist_last_pos [HISTORY];
  logic [1:0]  hist_sweep [HISTORY];
  int          hist_sweep_window [HISTORY];
  int          last_pos_ring [RING];

  // ENTRIES LEFT AND PORT HOLD
  // The bench's count of a memory's entries left: the bits of u_tracker.open_bits whose key {position < the
  // window's first position, position} is at or after the pointer, none once the memory's search has ended, and
  // the plan register. A memory's port hold holds while the sweep may plan and the memory has entries left, when
  // they reach the positions left with M and an eighth of them, or while fewer than 8 jobs of the open window are
  // queued; it lowers rpt_ready in the next clock. The bench takes the sweep's state from u_tracker (sweep_on,
  // window_jobs, window_late, window_count[0], plan_valid and sweep_valid_line) and queue_count, preload_room and
  // open_parity from what the tracker sees in the clock, and makes the room, the hold and the short queue itself.
  int          ref_left [2];
  int          ref_entries_left [2];
  logic [1:0]  ref_hold = 2'b00;
  logic [1:0]  hold_previous = 2'b00;
  int          ref_positions_left = 0;
  int          ref_in_flight = 0;
  int          ref_to_queue = 0;
  logic        ref_next_window = 1'b0;
  logic        ref_room = 1'b0;
  logic        ref_may_hold = 1'b0;
  logic        ref_going = 1'b0;
  logic        ref_short = 1'b0;
  int          short_hold_clocks = 0;      // clocks with a port hold on the short queue alone
  int          refused_band_clocks = 0;    // clocks in which only the plans' refusal keeps the port open
  int          hold_low_clocks = 0;
  longint      left_checks = 0;
  int          left_errors = 0;            // the first 4 are printed, so that other errors still show
  int          hold_errors = 0;

  function automatic int open_bits_ahead(int memory);
    int count;
    int key;
    count = 0;
    for (int position = 0; position < 512; position++) begin
      key = ((position < int'(u_tracker.start_position)) ? 512 : 0) + position;
      if (u_tracker.open_bits[memory][position] && key >= int'(u_tracker.pointer[memory]))
        count++;
    end
    return count;
  endfunction

  // WINDOW RECORDS
  // Window w is the sweep of spectrum w, whose first step is position FIRST_STEP_POS of spectrum w.
  longint      first_step_clock [int];
  int          newest_window = -1;
  int          win_number [SLOTS];
  logic        win_done [SLOTS];
  logic        win_visited [SLOTS][1024];
  logic        win_snap [SLOTS][1024];
  int          win_last_order [SLOTS][2];
  logic        win_quiet [SLOTS];
  logic        win_symmetric [SLOTS];
  logic        win_no_room [SLOTS];        // the queue model gives no room in this window
  longint      win_first_e0 [SLOTS];
  longint      win_last_e0 [SLOTS];
  longint      win_edge [SLOTS];
  int          win_edge_min [SLOTS];
  int          win_edge_max [SLOTS];
  int          win_prior_max [SLOTS];
  string       win_inversion [SLOTS];
  int          win_visits [SLOTS];
  int          win_yield [SLOTS];
  int          win_lost [SLOTS];
  int          win_late [SLOTS];
  int          win_dual [SLOTS];
  int          win_drops [SLOTS];
  longint      win_first_drop_e0 [SLOTS];
  string       win_drop_note [SLOTS];

  // Results by window, for the tests
  int          result_visits [int];
  int          result_lost [int];
  int          result_late [int];
  int          result_drops [int];
  int          result_dual [int];
  longint      result_forced [int];        // first clock in which the sweep was not held, -1 for none
  int          result_order_checked [int];

  // FEED STATE
  int          spectrum = -1;
  int          open_window = -1;
  int          last_emitted = 1023;        // as chan_dispatch holds it after reset
  int          tracker_last_pos = 0;       // as chan_tracker holds it after reset
  longint      flush_clock = -1;
  logic        flush_parity = 1'b0;

  // TEST SETTINGS
  string       test_name = "random";
  int          feed_period = 1;           // 1 full feed, 2 one position every two clocks
  int          feed_gap_percent = 0;      // random stalls
  logic        feed_on = 1'b0;
  logic        allow_late = 1'b0;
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
  int          max_report_latency = 0;
  int          read_count = 0;
  int          max_read_clocks = 0;
  int          read_low_clocks = 0;
  int          max_read_low = 0;
  int          jobs_seen = 0;
  int          lost_seen = 0;
  int          drops_seen = 0;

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
  logic        read_e3_seen = 1'b0;
  logic [31:0] read_expect = '0;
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
      read_e3_seen = 1'b0;
      read_start_clock = cyc;
    end
  end

  // LANES BEHIND CHAN_DISPATCH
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

  // QUEUE MODEL
  // With use_model the bench plays dispatch: a queue of QUEUE_DEPTH jobs of the open and the next
  // window, N_LANES preload registers for the next window and N_LANES lanes, each with a next-job
  // register, that start at most once in 8 clocks while the window's start rule allows. A job of
  // the next window takes a free preload register first. The head moves to the lowest empty lane,
  // one job a clock. At the flush the open window's jobs die, the preload registers move to the
  // lanes and the next window becomes the open one. It gives the tracker its count, free preload
  // registers and open parity as registers.
  // model_free: every job is taken at once and the tracker always sees FREE_COUNT jobs queued.
  // model_stall: the lanes start nothing, so the queue fills.
  // model_zero_window: in the sweep of this window the tracker sees no room, and its jobs are dropped.
  // FREE_COUNT leaves room for every plan and is not a short queue, so that the port hold holds only on the
  // positions left and reports meet the sweep's reads
  localparam int FREE_COUNT = 8;
  logic   model_free = 1'b0;
  logic   model_stall = 1'b0;
  int     model_zero_window = -1;
  int     model_current = 0;
  int     model_next = 0;
  int     model_preload = 0;
  logic   model_open = 1'b1;
  logic   model_lane_valid [N_LANES];
  longint model_lane_start [N_LANES];
  int     model_last_pos = 1023;
  int     model_starts [int];
  logic   model_drop_now = 1'b0;
  int     model_next_count = 0;
  int     model_next_room = N_LANES;
  logic   model_next_parity = 1'b1;

  function automatic logic model_zero_at(longint clock);
    if (model_zero_window < 0 || !first_step_clock.exists(model_zero_window))
      return 1'b0;
    if (clock < first_step_clock[model_zero_window] + 2)
      return 1'b0;
    if (first_step_clock.exists(model_zero_window + 1) && clock > first_step_clock[model_zero_window + 1] + 1)
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic model_step();
    logic flush;
    logic start_open;
    logic job_in;
    logic job_next;
    logic push;
    int   empty_lane;
    int   current_before;

    flush = (cyc == flush_clock);
    start_open = spec_valid ? (int'(spec_pos) <= LAST_START_COUNT - 1) : (model_last_pos <= LAST_START_COUNT - 1);
    model_drop_now = 1'b0;
    push = 1'b0;
    current_before = model_current;

    // Lane starts
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (model_lane_valid[lane] && start_open && !model_stall && cyc - model_lane_start[lane] >= 8) begin
        model_lane_valid[lane] = 1'b0;
        model_lane_start[lane] = cyc;
        model_starts[open_window] = model_starts.exists(open_window) ? model_starts[open_window] + 1 : 1;
      end
    end

    // Job from E3
    job_in = job_valid & ctrl_enable;
    job_next = job_block[0] != model_open;
    if (job_in && !model_free) begin
      if (model_zero_at(cyc - 3) && int'(job_block) == (model_zero_window & 15)) begin
        model_drop_now = 1'b1;
      end else if (job_next && !flush && model_preload < N_LANES) begin
        model_preload++;
      end else if (model_current + model_next < QUEUE_DEPTH) begin
        push = 1'b1;
        if (job_next && !flush)
          model_next++;
        else if (!flush)
          model_current++;
      end else begin
        model_drop_now = 1'b1;
      end
    end

    // Queue head to the lowest empty lane
    empty_lane = -1;
    for (int lane = N_LANES - 1; lane >= 0; lane--)
      if (!model_lane_valid[lane]) empty_lane = lane;
    if (!flush && current_before > 0 && empty_lane >= 0) begin
      model_current--;
      model_lane_valid[empty_lane] = 1'b1;
    end

    // Flush: the open window's jobs die and the next window's move up
    if (flush) begin
      model_current = model_next + (push ? 1 : 0);
      model_next = 0;
      for (int lane = 0; lane < N_LANES; lane++)
        model_lane_valid[lane] = lane < model_preload;
      model_preload = 0;
      model_open = flush_parity;
    end

    if (spec_valid)
      model_last_pos = int'(spec_pos);

    // Registered outputs for the next clock
    if (model_free) begin
      model_next_count = FREE_COUNT;
      model_next_room = N_LANES;
    end else if (model_zero_at(cyc + 1)) begin
      model_next_count = QUEUE_DEPTH;
      model_next_room = 0;
    end else begin
      model_next_count = model_current + model_next;
      model_next_room = N_LANES - model_preload;
    end
    model_next_parity = model_open;
  endtask

  always @(posedge clk) begin
    #1;
    model_count <= COUNT_W'(model_next_count);
    model_room <= 3'(model_next_room);
    model_parity <= model_next_parity;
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

  // WINDOW BOOKKEEPING
  function automatic int slot_of(int window);
    return window % SLOTS;
  endfunction

  function automatic logic window_active(int window);
    return window >= 0 && win_number[slot_of(window)] == window && !win_done[slot_of(window)];
  endfunction

  task automatic new_window(int window);
    int   slot;
    logic symmetric;
    slot = slot_of(window);
    if (win_number[slot] >= 0 && !win_done[slot])
      fail($sformatf("window %0d still open when window %0d begins", win_number[slot], window));
    first_step_clock[window] = cyc;
    newest_window = window;
    win_number[slot] = window;
    win_done[slot] = 1'b0;
    win_last_order[slot][0] = -1;
    win_last_order[slot][1] = -1;
    win_quiet[slot] = 1'b1;
    win_no_room[slot] = use_model && model_zero_window == window;
    win_first_e0[slot] = -1;
    win_last_e0[slot] = -1;
    win_edge[slot] = -1;
    win_prior_max[slot] = -1;
    win_inversion[slot] = "";
    win_visits[slot] = 0;
    win_yield[slot] = 0;
    win_lost[slot] = 0;
    win_late[slot] = 0;
    win_dual[slot] = 0;
    win_drops[slot] = 0;
    win_first_drop_e0[slot] = -1;
    win_drop_note[slot] = "";
    symmetric = 1'b1;
    for (int id = 0; id < 1024; id++) begin
      win_visited[slot][id] = 1'b0;
      win_snap[slot][id] = ref_entry[id][31];
    end
    for (int half = 0; half < 512; half++)
      if (win_snap[slot][2 * half] != win_snap[slot][2 * half + 1]) symmetric = 1'b0;
    win_symmetric[slot] = symmetric;
  endtask

  // An entry that the sweep of a window must visit: open at its first step and not opened or closed since
  function automatic logic must_visit(int window, int id);
    int slot;
    slot = slot_of(window);
    return win_snap[slot][id] && change_edge[id] < first_step_clock[window];
  endfunction

  function automatic int outstanding(int window);
    int count;
    int slot;
    count = 0;
    slot = slot_of(window);
    for (int id = 0; id < 1024; id++)
      if (must_visit(window, id) && !win_visited[slot][id]) count++;
    return count;
  endfunction

  // Window of a sweep operation with E0 at edge e0: the newest window whose first E0 may fall there,
  // or the window before it while that one still owes this entry a visit (a late sweep).
  function automatic int window_of_visit(longint e0, int id);
    int window;
    window = newest_window;
    while (window >= 0 && first_step_clock[window] + 4 > e0)
      window--;
    if (window >= 1 && window_active(window - 1) && must_visit(window - 1, id)
        && !win_visited[slot_of(window - 1)][id])
      window--;
    return window;
  endfunction

  function automatic logic visit_late(int window, longint e0);
    return first_step_clock.exists(window + 1) && e0 >= first_step_clock[window + 1] + 3;
  endfunction

  // RULES OF THE SWEEP, checked over a whole window once its visits are all seen
  task automatic finish_sweep(int window);
    int     slot;
    int     missed;
    longint span_first;
    longint span_last;
    longint forced_at;
    int     remaining;
    int     positions_left;
    logic   may_hold;
    logic   late_clock;
    int     issued;
    logic [1:0] next_mask;
    logic   foreign;
    logic   next_window;
    int     in_flight;
    int     to_queue;
    logic   room;
    int     excess;
    int     count;
    int     preload;
    longint index;
    int     order_checked;

    slot = slot_of(window);
    win_done[slot] = 1'b1;

    // Every entry open through the window is visited
    missed = 0;
    for (int id = 0; id < 1024; id++) begin
      if (must_visit(window, id) && !win_visited[slot][id]) begin
        missed++;
        if (missed <= 4)
          fail($sformatf("window %0d did not visit id %0d, open through the window", window, id));
      end
    end
    if (missed > 4)
      fail($sformatf("window %0d did not visit %0d open ids in all", window, missed));

    // Clocks in which this window's sweep may plan
    span_first = first_step_clock[window] + 2;
    if (window >= 1 && win_number[slot_of(window - 1)] == window - 1 && win_late[slot_of(window - 1)] > 0
        && win_last_e0[slot_of(window - 1)] > span_first)
      span_first = win_last_e0[slot_of(window - 1)];
    span_last = win_last_e0[slot] - 1;
    forced_at = -1;
    if (window >= 1 && span_last >= span_first && cyc - span_first < HISTORY - 8) begin
      for (longint clock = span_first; clock <= span_last; clock++) begin
        index = clock % HISTORY;
        remaining = hist_left[index];
        positions_left = (FIRST_STEP_POS - 1 - hist_last_pos[index] + 1024) % 1024;
        may_hold = remaining + SWEEP_MARGIN <= positions_left;
        late_clock = visit_late(window, clock + 1);
        if ((!may_hold || late_clock) && forced_at < 0)
          forced_at = clock;

        issued = 0;
        foreign = 1'b0;
        for (longint edge_number = clock - 3; edge_number <= clock; edge_number++) begin
          issued += ones(hist_sweep[edge_number % HISTORY]);
          if (hist_sweep[edge_number % HISTORY] != 2'b00 && hist_sweep_window[edge_number % HISTORY] != window)
            foreign = 1'b1;
        end
        next_mask = hist_sweep[(clock + 1) % HISTORY];
        if (next_mask != 2'b00 && hist_sweep_window[(clock + 1) % HISTORY] != window)
          foreign = 1'b1;
        count = hist_count[index];
        preload = hist_room[index];
        next_window = (window & 1) != hist_parity[index];

        // Both memories issue in one clock only when the sweep is not held and the queue has no room or
        // dispatch is disabled (the bench changes ctrl_enable between windows only)
        if (next_mask == 2'b11 && !late_clock) begin
          in_flight = 2 + issued;
          if (next_window && in_flight < preload)
            to_queue = 0;
          else if (next_window)
            to_queue = in_flight + 1 - preload;
          else
            to_queue = in_flight + 1;
          room = count + to_queue <= QUEUE_DEPTH;
          if (may_hold || (room && ctrl_enable))
            fail($sformatf("window %0d: both memories issued at edge %0d, with remaining %0d + %0d <= %0d positions %s and the queue %s (count %0d, preload room %0d, in flight %0d)",
                           window, clock + 1, remaining, SWEEP_MARGIN, positions_left, may_hold ? "holding" : "not holding",
                           room ? "with room" : "full", count, preload, in_flight));
        end

        // While the sweep has been held in every clock so far, no plan goes beyond the room
        if (forced_at < 0 && !foreign) begin
          excess = issued + ones(next_mask);
          if (next_window)
            excess = (excess > preload) ? excess - preload : 0;
          if (count + excess > QUEUE_DEPTH)
            fail($sformatf("window %0d: plan beyond the queue room in clock %0d (count %0d, preload room %0d, %0d sweep operations in flight)",
                           window, clock, count, next_window ? preload : 0, issued + ones(next_mask)));
        end
      end
    end

    // With no room and no report or read, the first plan is made in the first clock that is not held,
    // and both memories take it to E0 at the edge after the next
    if (win_no_room[slot] && win_quiet[slot] && window >= 1) begin
      if (forced_at < 0)
        fail($sformatf("window %0d with no room: the sweep was held in every clock", window));
      else if (win_first_e0[slot] != forced_at + 2 || hist_sweep[(forced_at + 2) % HISTORY] != 2'b11)
        fail($sformatf("window %0d with no room: first E0 at edge %0d (memories %b), expected both at edge %0d, two after the first clock not held",
                       window, win_first_e0[slot], hist_sweep[win_first_e0[slot] % HISTORY], forced_at + 2));
    end

    // A job that found the queue full was planned in a clock in which the sweep was not held
    if (win_drops[slot] > 0 && (forced_at < 0 || win_first_drop_e0[slot] - 1 < forced_at))
      fail($sformatf("window %0d: %s, and the sweep was held until clock %0d", window, win_drop_note[slot], forced_at));

    // Across the memories the steps come in order when both hold the same open set and no report or read takes a slot
    order_checked = 0;
    if (win_quiet[slot] && win_symmetric[slot] && win_visits[slot] > 0) begin
      order_checked = 1;
      if (win_inversion[slot] != "")
        fail($sformatf("window %0d, same open set in both memories and no report: %s", window, win_inversion[slot]));
    end

    if (win_late[slot] > 0 && !allow_late)
      fail($sformatf("window %0d: %0d visits after the next window's first step", window, win_late[slot]));

    result_visits[window] = win_visits[slot];
    result_lost[window] = win_lost[slot];
    result_late[window] = win_late[slot];
    result_drops[window] = win_drops[slot];
    result_dual[window] = win_dual[slot];
    result_forced[window] = forced_at;
    result_order_checked[window] = order_checked;
    $display("sweep %0d: visits %0d, jobs %0d, lost %0d, dropped %0d, dual %0d, late %0d, not held from %0d, order %s",
             window, win_visits[slot], win_yield[slot], win_lost[slot], win_drops[slot], win_dual[slot], win_late[slot],
             forced_at < 0 ? -1 : forced_at - first_step_clock[window], order_checked ? "checked" : "free");
  endtask

  // DISPATCH REFERENCE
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
    $display("window %0d: jobs %0d, starts %0d, not started %0d, replaced %0d", window,
             window_jobs.exists(window) ? window_jobs[window] : 0, starts, pending,
             window_replaced.exists(window) ? window_replaced[window] : 0);
    if (window >= check_from_window && !use_model) begin
      if (expect_full_service && pending != 0)
        fail($sformatf("window %0d left %0d jobs unserved", window, pending));
      if (expect_window_starts >= 0 && starts != expect_window_starts)
        fail($sformatf("window %0d had %0d starts, expected %0d", window, starts, expect_window_starts));
    end
  endtask

  // REACTIVE REPORTS
  // aim_*: the newest sweep E0 seen at the port-1 face, for reports aimed at the sweep's reads.
  // queue_aim: reports on ids whose jobs have just reached dispatch.
  longint aim_edge = -1;
  int     aim_window = 0;
  int     aim_step = 0;
  logic   aim_seen [RING];
  longint aim_edge_at [RING];
  int     aim_id_at [RING];
  logic   queue_aim = 1'b0;
  int     queue_aimed [int];
  int     queue_closed [$];

  // MONITOR AND REFERENCE
  // Everything is sampled in the middle of clock t: these are the values that edge t+1 takes.
  logic   accepted_previous = 1'b0;
  logic   trk_ready_previous = 1'b0;

  task automatic visit(int memory, int address, longint edge_number, output logic yields, output logic loses,
                       output logic [31:0] result, output int window);
    int          id;
    int          slot;
    logic        late;
    logic [31:0] prior;
    int          order;
    int          step;
    longint      e0;

    e0 = edge_number - 3;
    id = 2 * address + memory;
    window = window_of_visit(e0, id);
    yields = 1'b0;
    loses = 1'b0;
    prior = ref_entry[id];
    result = visit_result(prior);
    if (face_write_data[memory] !== result)
      fail($sformatf("sweep visit of id %0d wrote %08x, expected %08x from %08x", id, face_write_data[memory], result, prior));
    ref_entry[id] = result;
    last_sweep_e0[id] = e0;

    if (e0 - last_report_e0[id] <= 4)
      e0_distance_hits[int'(last_report_e0[id] - e0)]++;
    if (last_report_e0[id] < e0 && e0 + 1 - last_report_accept[id] <= 4)
      accept_distance_hits[int'(last_report_accept[id] - (e0 + 1))]++;

    if (window < 0) begin
      fail($sformatf("sweep visit of id %0d at E0 %0d before any first step", id, e0));
      return;
    end
    slot = slot_of(window);
    if (!window_active(window)) begin
      fail($sformatf("sweep visit of id %0d at E0 %0d in window %0d, whose record is closed", id, e0, window));
      return;
    end
    late = visit_late(window, e0);

    // Once per window, and only entries that were open in it
    if (win_visited[slot][id])
      fail($sformatf("window %0d visited id %0d twice (again at E0 %0d)", window, id, e0));
    win_visited[slot][id] = 1'b1;
    if (!prior[31] && close_edge[id] < first_step_clock[window])
      fail($sformatf("window %0d visited id %0d, closed through the window", window, id));

    // Bit order of the memory's open copy from the window's first position
    order = (STRIDE_INVERSE * ((address - (window % 512) + 512) % 512)) % 512;
    if (order <= win_last_order[slot][memory])
      fail($sformatf("window %0d: TRK%0d visited address %0d (order %0d) after order %0d", window, memory, address,
                     order, win_last_order[slot][memory]));
    win_last_order[slot][memory] = order;

    // Step order across the memories
    step = 2 * order + memory;
    if (e0 != win_edge[slot]) begin
      if (win_edge[slot] >= 0)
        win_prior_max[slot] = win_edge_max[slot];
      win_edge[slot] = e0;
      win_edge_min[slot] = step;
      win_edge_max[slot] = step;
    end else begin
      if (step < win_edge_min[slot]) win_edge_min[slot] = step;
      if (step > win_edge_max[slot]) win_edge_max[slot] = step;
      win_dual[slot]++;
    end
    if (win_prior_max[slot] >= 0 && step < win_prior_max[slot] && win_inversion[slot] == "")
      win_inversion[slot] = $sformatf("step %0d (id %0d) at E0 %0d after step %0d", step, id, e0, win_prior_max[slot]);

    if (win_first_e0[slot] < 0)
      win_first_e0[slot] = e0;
    win_last_e0[slot] = e0;
    win_visits[slot]++;
    if (late)
      win_late[slot]++;

    if (window >= 1 && prior[31]) begin
      if (late) begin
        loses = 1'b1;
        win_lost[slot]++;
      end else begin
        yields = 1'b1;
      end
    end
  endtask

  task automatic report_e3(int memory, longint edge_number);
    report_t     report;
    logic [31:0] prior;
    logic [31:0] result;
    int          latency;
    int          id;

    if (pending_report[memory].size() == 0) begin
      fail($sformatf("report E3 on TRK%0d (id %0d) with no report pending", memory, upd_id));
      return;
    end
    report = pending_report[memory].pop_front();
    id = report.id;
    if (int'(upd_id) != id)
      fail($sformatf("report E3 of id %0d, expected id %0d accepted at edge %0d", upd_id, id, report.accept));
    latency = int'(edge_number - report.accept);
    if (latency < 3 || latency > 4)
      fail($sformatf("report of id %0d accepted at edge %0d reached E3 at edge %0d", id, report.accept, edge_number));
    if (latency + 1 > max_report_latency)
      max_report_latency = latency + 1;

    prior = ref_entry[id];
    result = report_result(prior, report.op, report.arg);
    if (face_write_data[memory] !== result)
      fail($sformatf("report op %0d arg %04x on id %0d wrote %08x, expected %08x from %08x", report.op, report.arg, id,
                     face_write_data[memory], result, prior));
    if (upd_open !== result[31] || upd_center !== result[9:0])
      fail($sformatf("report on id %0d gave upd_open %b upd_center %0d, expected %b %0d", id, upd_open, upd_center,
                     result[31], result[9:0]));
    if (prior[31] != result[31]) begin
      change_edge[id] = edge_number;
      if (prior[31])
        close_edge[id] = edge_number;
    end
    ref_entry[id] = result;

    // Jobs waiting in dispatch take the new base, and a close cancels them
    if (!use_model) begin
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

    if (edge_number - 3 - last_sweep_e0[id] <= 4)
      e0_distance_hits[int'(edge_number - 3 - last_sweep_e0[id])]++;
    if (last_sweep_e0[id] < edge_number - 3 && report.accept - (last_sweep_e0[id] + 1) <= 4)
      accept_distance_hits[int'(report.accept - (last_sweep_e0[id] + 1))]++;
    last_report_e0[id] = edge_number - 3;
    last_report_accept[id] = report.accept;
  endtask

  task automatic read_e3(int memory, int address, longint edge_number);
    if (!read_active || read_e3_seen || (read_id_active & 1) != memory || (read_id_active >> 1) != address) begin
      fail($sformatf("TRK%0d read address %0d at E0 %0d with no such read pending", memory, address, edge_number - 3));
      return;
    end
    read_expect = ref_entry[read_id_active];
    read_e3_seen = 1'b1;
    if (face_write_data[memory] !== read_expect)
      fail($sformatf("read of id %0d held %08x at its E3, expected %08x", read_id_active, face_write_data[memory], read_expect));
    for (int slot = 0; slot < SLOTS; slot++)
      if (win_number[slot] >= 0 && !win_done[slot]) win_quiet[slot] = 1'b0;
  endtask

  // E3 of edge t: each memory's port-0 face loaded at edge t holds a sweep visit, a report or a read
  task automatic e3_stage(longint edge_number);
    logic        e0_here;
    int          address;
    logic        yields [2];
    logic        loses [2];
    logic [31:0] result [2];
    int          window [2];
    logic [1:0]  sweep_mask;
    int          sweep_window;
    logic        expect_valid;
    logic        expect_lost;
    int          expect_memory;
    int          id;
    int          slot;

    sweep_mask = 2'b00;
    sweep_window = -1;
    for (int memory = 0; memory < 2; memory++) begin
      yields[memory] = 1'b0;
      loses[memory] = 1'b0;
      e0_here = e0_seen[memory][(edge_number - 3) % RING] && e0_clock[memory][(edge_number - 3) % RING] == edge_number - 3;
      address = e0_address[memory][(edge_number - 3) % RING];
      if (face_write_en[memory]) begin
        if (!e0_here) begin
          fail($sformatf("TRK%0d port-0 write of address %0d with no E0 three edges earlier", memory, face_write_addr[memory]));
          continue;
        end
        if (int'(face_write_addr[memory]) != address)
          fail($sformatf("TRK%0d E0 address %0d reached E3 as address %0d", memory, address, face_write_addr[memory]));
        if (upd_valid && upd_id[0] == memory[0]) begin
          report_e3(memory, edge_number);
        end else begin
          visit(memory, address, edge_number, yields[memory], loses[memory], result[memory], window[memory]);
          sweep_mask[memory] = 1'b1;
          sweep_window = window[memory];
        end
      end else begin
        if (upd_valid && upd_id[0] == memory[0])
          fail($sformatf("upd_valid for id %0d with no write on TRK%0d", upd_id, memory));
        if (e0_here)
          read_e3(memory, address, edge_number);
      end
    end
    if (sweep_mask == 2'b11 && window[0] != window[1])
      fail($sformatf("one E0 edge %0d holds visits of windows %0d and %0d", edge_number - 3, window[0], window[1]));
    hist_sweep[(edge_number - 3) % HISTORY] = sweep_mask;
    hist_sweep_window[(edge_number - 3) % HISTORY] = sweep_window;

    // The visit's job goes to dispatch at E3; of two in one clock TRK0's goes and TRK1's is lost
    expect_valid = yields[0] | yields[1];
    expect_memory = yields[0] ? 0 : 1;
    expect_lost = loses[0] | loses[1] | (yields[0] & yields[1]);
    if (job_valid !== expect_valid || job_lost !== expect_lost) begin
      fail($sformatf("E3 at edge %0d: job_valid %b job_lost %b, expected %b %b (visits %b)", edge_number, job_valid,
                     job_lost, expect_valid, expect_lost, sweep_mask));
    end else if (expect_valid) begin
      id = 2 * int'(face_write_addr[expect_memory]) + expect_memory;
      if (int'(job_id) != id || job_center !== result[expect_memory][9:0]
          || int'(job_block) != (window[expect_memory] & 15))
        fail($sformatf("job id %0d center %0d block %0d, expected id %0d center %0d block %0d", job_id, job_center,
                       job_block, id, result[expect_memory][9:0], window[expect_memory] & 15));
    end
    if (expect_lost)
      lost_seen++;
    if (yields[0] & yields[1])
      win_lost[slot_of(window[1])]++;

    if (expect_valid) begin
      jobs_seen++;
      slot = slot_of(window[expect_memory]);
      win_yield[slot]++;
      id = 2 * int'(face_write_addr[expect_memory]) + expect_memory;
      if (model_drop_now) begin
        drops_seen++;
        win_drops[slot]++;
        if (win_first_drop_e0[slot] < 0) begin
          win_first_drop_e0[slot] = edge_number - 3;
          win_drop_note[slot] = $sformatf("the job of id %0d (E0 %0d) found the queue full", id, edge_number - 3);
        end
      end

      // Behind chan_dispatch the job waits for a lane
      if (!use_model && ctrl_enable) begin
        job_pending[window[expect_memory] & 1][id] = 1'b1;
        job_window[window[expect_memory] & 1][id] = window[expect_memory];
        job_base[window[expect_memory] & 1][id] = base_of(result[expect_memory]);
        job_touched[window[expect_memory] & 1][id] = 1'b0;
        window_jobs[window[expect_memory]] = window_jobs.exists(window[expect_memory]) ? window_jobs[window[expect_memory]] + 1 : 1;
      end

      if (queue_aim && window[expect_memory] >= 1) begin
        if (!queue_aimed.exists(window[expect_memory]))
          queue_aimed[window[expect_memory]] = 0;
        if (queue_aimed[window[expect_memory]] < 150 && random_below(3) == 0) begin
          int op;
          queue_aimed[window[expect_memory]]++;
          op = (queue_aimed[window[expect_memory]] % 5 == 4) ? 2 : (queue_aimed[window[expect_memory]] % 5 == 3 ? 0 : 1);
          if (op == 2)
            queue_closed.push_back(id);
          send_report(op, id, (op == 0) ? random_below(1024) : random_update_arg(), cyc + 1 + random_below(60));
        end
      end
    end
  endtask

  // A job of dispatch that finds no room: chan_dispatch's own rule on its registered count
  function automatic logic dispatch_drop();
    logic job_next;
    logic to_preload;
    job_next = job_block[0] != dispatch_parity;
    to_preload = job_next && cyc != flush_clock && dispatch_room != 0;
    return job_valid && ctrl_enable && !to_preload && int'(dispatch_count) >= QUEUE_DEPTH;
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      accepted_previous = 1'b0;
      trk_ready_previous = 1'b0;
    end else begin
      int   count_now;
      int   id;
      int   op;
      int   arg;
      int   memory;

      // Indirect read: the value of the read's E3, which is edge t-1
      if (trk_rd_done) begin
        if (!read_active || read_seen_done)
          fail("trk_rd_done without a read");
        else if (!read_e3_seen)
          fail($sformatf("trk_rd_done for id %0d before the read's E3", read_id_active));
        else if (trk_rd_data !== read_expect)
          fail($sformatf("read of id %0d gave %08x, expected %08x", read_id_active, trk_rd_data, read_expect));
        if (int'(cyc - read_start_clock) > max_read_clocks)
          max_read_clocks = int'(cyc - read_start_clock);
        if (int'(cyc - read_start_clock) > READ_BOUND)
          fail($sformatf("read of id %0d took %0d clocks", read_id_active, cyc - read_start_clock));
        read_seen_done = 1'b1;
        read_count++;
      end

      // Window state from the position of this clock
      if (spec_valid) begin
        if (spec_pos == 10'd0) begin
          spectrum++;
          if (open_window >= 0 && !use_model)
            finish_window(open_window);
          open_window = spectrum - 1;
        end
        if (int'(spec_pos) == FIRST_STEP_POS)
          new_window(spectrum);
        if (int'(spec_pos) == LAST_START_COUNT) begin
          flush_clock = cyc + 1;
          flush_parity = 1'(spectrum);
        end
      end
      count_now = spec_valid ? int'(spec_pos) + 1 : last_emitted + 1;
      if (spec_valid)
        last_emitted = int'(spec_pos);

      // Overrun: the window closes in the clock that emits the 1,018th position of
      // the next spectrum; dsp_overrun is high two clocks later exactly when a job
      // of that window still waits. No job finds the queue full or is lost in the
      // tests that check it.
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

      // Lane starts behind chan_dispatch
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (lane_start[lane]) begin
          int parity;
          int base;
          id = int'(lane_job_id[10*lane +: 10]);
          base = int'(lane_job_base[10*lane +: 10]);
          parity = open_window & 1;
          if (use_model)
            fail($sformatf("lane %0d started behind the queue model", lane));
          else if (!lane_ready[lane])
            fail($sformatf("lane %0d started while not ready", lane));
          else if (open_window < 0 || count_now > LAST_START_COUNT)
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

      // Dispatch: the queue model, or chan_dispatch's refusal of a job
      if (use_model)
        model_step();
      else
        model_drop_now = dispatch_drop();

      // What the tracker sees in this clock
      if (spec_valid)
        tracker_last_pos = int'(spec_pos);
      last_pos_ring[cyc % RING] = tracker_last_pos;
      hist_count[cyc % HISTORY] = int'(queue_count);
      hist_room[cyc % HISTORY] = int'(preload_room);
      hist_parity[cyc % HISTORY] = open_parity;
      hist_last_pos[cyc % HISTORY] = (cyc >= 2) ? last_pos_ring[(cyc - 2) % RING] : 0;
      hist_sweep[(cyc + 1) % HISTORY] = 2'b00;
      hist_sweep_window[(cyc + 1) % HISTORY] = -1;

      // Entries left of this clock by the bench's count, against u_tracker.left
      ref_positions_left = (FIRST_STEP_POS - 1 - hist_last_pos[cyc % HISTORY] + 1024) % 1024;
      for (memory = 0; memory < 2; memory++) begin
        ref_left[memory] = u_tracker.searched[memory] ? 0 : open_bits_ahead(memory);
        ref_entries_left[memory] = ref_left[memory] + int'(u_tracker.plan_valid[memory]);
        if (trk_ready && u_tracker.sweep_on) begin
          left_checks++;
          if (int'(u_tracker.left[memory]) != ref_left[memory]) begin
            left_errors++;
            if (left_errors <= 4)
              fail($sformatf("TRK%0d left %0d, where %0d open bits lie at or after the pointer %0d (first position %0d)",
                             memory, u_tracker.left[memory], ref_left[memory], u_tracker.pointer[memory],
                             u_tracker.start_position));
          end
        end
      end
      hist_left[cyc % HISTORY] = ref_entries_left[0] + ref_entries_left[1];

      // Room, short queue and port hold of this clock
      ref_in_flight = int'(u_tracker.plan_valid[0]) + int'(u_tracker.plan_valid[1]);
      for (int stage = 0; stage < 4; stage++)
        ref_in_flight += int'(u_tracker.sweep_valid_line[0][stage]) + int'(u_tracker.sweep_valid_line[1][stage]);
      ref_next_window = u_tracker.window_count[0] != hist_parity[cyc % HISTORY];
      if (ref_next_window && ref_in_flight < hist_room[cyc % HISTORY])
        ref_to_queue = 0;
      else if (ref_next_window)
        ref_to_queue = ref_in_flight + 1 - hist_room[cyc % HISTORY];
      else
        ref_to_queue = ref_in_flight + 1;
      ref_room = hist_count[cyc % HISTORY] + ref_to_queue <= QUEUE_DEPTH;
      ref_may_hold = hist_left[cyc % HISTORY] + SWEEP_MARGIN <= ref_positions_left;
      ref_going = u_tracker.sweep_on
        && (ref_room || !ref_may_hold || !u_tracker.window_jobs || u_tracker.window_late);
      ref_short = u_tracker.window_jobs && !u_tracker.window_late && !ref_next_window
        && hist_count[cyc % HISTORY] < 8;
      for (memory = 0; memory < 2; memory++) begin
        logic positions_hold;
        positions_hold = ref_entries_left[memory] + SWEEP_MARGIN + (ref_positions_left >> 3) >= ref_positions_left;
        ref_hold[memory] = ref_going && ref_entries_left[memory] != 0 && (positions_hold || ref_short);
        if (trk_ready && ref_hold[memory] && !positions_hold)
          short_hold_clocks++;
        if (trk_ready && u_tracker.sweep_on && !ref_going && ref_entries_left[memory] != 0
            && (positions_hold || ref_short))
          refused_band_clocks++;
      end

      // E0 at edge t
      for (memory = 0; memory < 2; memory++) begin
        e0_seen[memory][cyc % RING] = trk_ready && face_read_en[memory];
        e0_clock[memory][cyc % RING] = cyc;
        e0_address[memory][cyc % RING] = int'(face_read_addr[memory]);
        if (trk_ready && face_read_en[memory]) begin
          logic guess_report;
          logic guess_read;
          id = 2 * int'(face_read_addr[memory]) + memory;
          guess_report = 1'b0;
          for (int index = 0; index < pending_report[memory].size(); index++)
            if (pending_report[memory][index].id == id && cyc - pending_report[memory][index].accept <= 1)
              guess_report = 1'b1;
          guess_read = read_active && !read_e3_seen && read_id_active == id;
          if (!guess_report && !guess_read && newest_window >= 0) begin
            aim_window = newest_window;
            while (aim_window > 0 && first_step_clock[aim_window] + 4 > cyc)
              aim_window--;
            if (aim_edge != cyc || sweep_step_of(id, aim_window) > aim_step)
              aim_step = sweep_step_of(id, aim_window);
            aim_edge = cyc;
            aim_seen[cyc % RING] = 1'b1;
            aim_edge_at[cyc % RING] = cyc;
            aim_id_at[cyc % RING] = id;
          end
        end
      end

      // E3 at edge t
      if (trk_ready && trk_ready_previous)
        e3_stage(cyc);

      // Report acceptance at edge t+1
      report_accepted_now = rpt_valid & rpt_ready;
      if (accepted_previous && rpt_ready)
        fail("rpt_ready high in the clock after an accepted report");
      if (!trk_ready && rpt_ready)
        fail("rpt_ready high during the clear");
      if (trk_ready_previous && !rpt_ready && (|hold_previous))
        hold_low_clocks++;
      if (trk_ready_previous && rpt_ready && (|hold_previous)) begin
        hold_errors++;
        if (hold_errors <= 4)
          fail($sformatf("rpt_ready high in the clock after a port hold of TRK%0d", hold_previous[0] ? 0 : 1));
      end
      if (trk_ready_previous && !rpt_ready && !accepted_previous && !(|hold_previous)) begin
        if (!read_active || read_seen_done)
          fail("rpt_ready low with no report, no read and no port hold");
        read_low_clocks++;
        if (read_low_clocks > max_read_low)
          max_read_low = read_low_clocks;
      end
      if (!read_active)
        read_low_clocks = 0;
      if (rpt_valid && rpt_ready) begin
        report_t report;
        op = int'(rpt_data[27:26]);
        id = int'(rpt_data[25:16]);
        arg = int'(rpt_data[15:0]);
        accepted_reports++;
        for (int slot = 0; slot < SLOTS; slot++)
          if (win_number[slot] >= 0 && !win_done[slot]) win_quiet[slot] = 1'b0;
        if (op == 3) begin
          bad_op_expected++;
        end else begin
          report.accept = cyc + 1;
          report.op = op;
          report.id = id;
          report.arg = arg;
          pending_report[id & 1].push_back(report);
        end
      end
      accepted_previous = rpt_valid & rpt_ready;
      hold_previous = ref_hold;

      // A report still short of E3 at edge a+4 breaks the bound
      for (memory = 0; memory < 2; memory++) begin
        if (pending_report[memory].size() > 0 && cyc >= pending_report[memory][0].accept + 4) begin
          fail($sformatf("report of id %0d accepted at edge %0d has no E3 by edge %0d", pending_report[memory][0].id,
                         pending_report[memory][0].accept, cyc));
          void'(pending_report[memory].pop_front());
        end
      end

      // A window's record closes 8 clocks after the next first step, or after its late visits
      for (int slot = 0; slot < SLOTS; slot++) begin
        int window;
        window = win_number[slot];
        if (window >= 0 && !win_done[slot] && first_step_clock.exists(window + 1)
            && cyc >= first_step_clock[window + 1] + 8 && cyc >= win_last_e0[slot] + 8) begin
          if (!allow_late || outstanding(window) == 0)
            finish_sweep(window);
        end
      end

      if (rpt_bad_op)
        bad_op_seen++;
      if (dsp_overrun)
        overruns++;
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

  task automatic wait_first_step(int window);
    while (!first_step_clock.exists(window))
      tick();
  endtask

  task automatic wait_position(int spectrum_number, int position);
    while (spectrum < spectrum_number || (spectrum == spectrum_number && last_emitted < position))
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

  // Id whose sweep read the report accepted at edge accept_edge meets at the given acceptance distance,
  // from the sweep E0s seen so far at one open entry a clock; -1 when there is none
  function automatic int aim_target(longint accept_edge, int distance);
    longint target_e0;
    longint ahead;
    int     step;
    target_e0 = accept_edge - 1 - distance;
    if (aim_edge < 0)
      return -1;
    if (target_e0 <= aim_edge) begin
      if (aim_seen[target_e0 % RING] && aim_edge_at[target_e0 % RING] == target_e0)
        return aim_id_at[target_e0 % RING];
      return -1;
    end
    ahead = target_e0 - aim_edge;
    step = aim_step;
    while (ahead > 0 && step < 1023) begin
      step++;
      if (ref_entry[sweep_id(step, aim_window)][31])
        ahead--;
    end
    if (ahead > 0)
      return -1;
    return sweep_id(step, aim_window);
  endfunction

  // Reports aimed at acceptance distances low to high from the sweep's read of their ids
  task automatic aim_reports(int count, int low, int high, logic closes);
    int id;
    int op;
    int distance;
    int closed [$];
    for (int target = 0; target < count; target++) begin
      while (report_queue_data.size() > 0 || rpt_valid)
        tick();
      wait_clocks(1 + random_below(4));
      distance = low + target % (high - low + 1);
      id = aim_target(cyc + 2, distance);
      if (id < 0)
        continue;
      op = closes ? target % 3 : 1;
      if (op == 2)
        closed.push_back(id);
      send_report(op, id, (op == 0) ? random_below(1024) : random_update_arg(), cyc + 1);
    end
    wait_reports();
    foreach (closed[index])
      open_id(closed[index]);
  endtask

  task automatic print_distances();
    foreach (e0_distance_hits[distance])
      $display("E0 distance %0d: %0d reports", distance, e0_distance_hits[distance]);
    foreach (accept_distance_hits[distance])
      $display("acceptance distance %0d: %0d reports", distance, accept_distance_hits[distance]);
  endtask

  // TESTS
  // R2, R3: every id open, reports at every distance from -4 to +4 clocks of the sweep's read of the
  // same id. The queue model takes every job and shows 8 queued, so the sweep visits one open entry
  // a clock and the reports can be aimed. With every id open the two memories alternate; with a quarter of the
  // ids closed one memory also issues in consecutive clocks, which gives the even E0 distances.
  task automatic test_hazards();
    use_model = 1'b1;
    model_free = 1'b1;
    for (int id = 0; id < 1024; id++)
      open_id(id);
    wait_reports();
    feed_period = 2;
    start_feed();
    for (int window = 2; window <= 4; window++) begin
      wait_first_step(window);
      wait_clocks(60);
      aim_reports(90, -5, 5, 1'b1);
    end
    wait_spectrum(5);
    for (int id = 3; id < 1024; id += 4)
      send_report(2, id, 0);
    wait_reports();
    feed_period = 1;
    for (int window = 7; window <= 9; window++) begin
      wait_first_step(window);
      wait_clocks(40);
      aim_reports(150, -5, 5, 1'b0);
    end
    wait_spectrum(11);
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
  // in the last 4 clocks before the next first step and of the read window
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
      edge_clock = position_clock(window, FIRST_STEP_POS - 4) + 4;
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

  // Windows per block: every open id gets a job, and 128 x N_LANES lanes start per window. The last
  // windows take no report, so the contiguous, strided and full sets check the step order across
  // the memories.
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
    wait_spectrum(9);
    if (kind == 3 && overruns == 0)
      fail("no overrun with 1,024 open ids");
    if (kind == 3 && lost_seen == 0)
      fail("no job lost with 1,024 open ids");
    if (kind != 3 && overruns != 0)
      fail($sformatf("%0d overruns with 768 open ids", overruns));
    if (kind != 1)
      for (int window = 6; window <= 7; window++)
        if (!result_order_checked.exists(window) || result_order_checked[window] == 0)
          fail($sformatf("step order across the memories not checked in window %0d", window));
    stop_feed_and_read_all();
  endtask

  // Reports on ids whose jobs wait in the queue, preload or next-job registers
  task automatic test_queue();
    for (int id = 0; id < 768; id++)
      open_id(id);
    wait_reports();
    expect_full_service = 1'b1;
    queue_aim = 1'b1;
    start_feed();
    for (int window = 1; window <= 7; window++) begin
      wait_spectrum(window + 1);
      while (queue_closed.size() > 0)
        open_id(queue_closed.pop_front());
    end
    queue_aim = 1'b0;
    wait_spectrum(9);
    while (queue_closed.size() > 0)
      open_id(queue_closed.pop_front());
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

  // S5: four bursts, and the output held for one block and later for fifteen.
  // Each window's four jobs reach the preload registers before the window opens
  // and start on four lanes, which hold 5 results each, so the lanes take no new
  // job after five blocks of holding, and dsp_overrun follows every window close.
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
    wait_spectrum(22);
    out_ready = 1'b1;
    wait_spectrum(27);
    $display("windows closed without waiting jobs %0d, with waiting jobs %0d", overrun_windows[0], overrun_windows[1]);
    if (overrun_windows[1] < 8 || overrun_windows[0] < 8)
      fail("the held output left too few windows of either kind");
    stop_feed_and_read_all();
  endtask

  // The queue model behind the tracker, with 768 contiguous ids open. In window 3 its lanes stop, so
  // the room falls to zero and stays there; in window 5 the tracker sees no room from the first step,
  // and 8 ids closed before it lower the open count that the budget takes. The budget then forces the
  // sweep: both memories issue in one clock, TRK1's job is lost and TRK0's finds the queue full. The
  // other windows lose nothing.
  task automatic test_hold();
    use_model = 1'b1;
    for (int id = 0; id < 768; id++)
      open_id(id);
    wait_reports();
    start_feed();
    wait_first_step(3);
    model_stall = 1'b1;
    wait_first_step(4);
    model_stall = 1'b0;
    model_zero_window = 5;
    wait_clocks(300);
    for (int id = 100; id < 108; id++)
      send_report(2, id, 0);
    wait_first_step(6);
    wait_spectrum(9);
    foreach (model_starts[window])
      $display("model window %0d: starts %0d", window, model_starts[window]);
    for (int window = 1; window <= 7; window++) begin
      if (!result_visits.exists(window)) begin
        fail($sformatf("window %0d has no sweep record", window));
      end else if (window == 3 || window == 5) begin
        if (result_forced[window] < 0 || result_dual[window] == 0 || result_lost[window] == 0 || result_drops[window] == 0)
          fail($sformatf("window %0d with no room: not held from %0d, dual %0d, lost %0d, dropped %0d", window,
                         result_forced[window], result_dual[window], result_lost[window], result_drops[window]));
      end else if (result_lost[window] != 0 || result_drops[window] != 0) begin
        fail($sformatf("window %0d lost %0d jobs and dropped %0d", window, result_lost[window], result_drops[window]));
      end
    end
    if (result_visits.exists(5) && result_visits[5] != 760)
      fail($sformatf("window 5 visited %0d entries of 760", result_visits[5]));
    stop_feed_and_read_all();
  endtask

  // A late window: the queue model gives no room in window 3, whose ids are nearly all even, so TRK0 holds
  // nearly all of its entries left once the sweep is forced. Back-to-back indirect reads of even ids take
  // TRK0 slots in its last stretch, so its sweep runs past the next first step. Even-id reports sent near its
  // end wait, since TRK0's port hold keeps rpt_ready low. Its late visits step their entries, yield no job and
  // each loses one; window 4 starts when it ends.
  task automatic test_late();
    int id;
    int held_before;
    use_model = 1'b1;
    allow_late = 1'b1;
    for (id = 0; id < 1024; id++)
      if ((id & 1) == 0 || (id % 64) == 1)
        open_id(id);
    wait_reports();
    start_feed();
    model_zero_window = 3;
    wait_position(4, 500);
    for (int index = 0; index < 64; index++)
      request_read(2 * random_below(512));
    wait_position(4, 700);
    held_before = hold_low_clocks;
    for (int index = 0; index < 160; index++) begin
      id = 2 * random_below(512);
      send_report(1, id, random_update_arg(), cyc + 1);
    end
    wait_first_step(5);
    if (hold_low_clocks == held_before)
      fail("no port hold in window 3 after the even-id reports");
    model_zero_window = -1;
    wait_spectrum(8);
    if (!result_late.exists(3) || result_late[3] == 0)
      fail("window 3 ran no late visit");
    else if (result_lost[3] < result_late[3])
      fail($sformatf("window 3: %0d late visits and %0d lost jobs", result_late[3], result_lost[3]));
    for (int window = 5; window <= 6; window++)
      if (!result_late.exists(window) || result_late[window] != 0)
        fail($sformatf("window %0d was late too", window));
    stop_feed_and_read_all();
  endtask

  // Every id open and dispatch disabled: the queue stays empty, so the sweep is never forced and
  // visits one open entry a clock.
  task automatic test_idle_all();
    ctrl_enable = 1'b0;
    for (int id = 0; id < 1024; id++)
      open_id(id);
    wait_reports();
    start_feed();
    wait_spectrum(12);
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
      "hold":            test_hold();
      "late":            test_late();
      "idle_all":        test_idle_all();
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
      change_edge[id] = -100;
      close_edge[id] = -100;
      last_sweep_e0[id] = -100;
      last_report_e0[id] = -100;
      last_report_accept[id] = -100;
      for (int p = 0; p < 2; p++) begin
        job_pending[p][id] = 1'b0;
        job_window[p][id] = -1;
      end
    end
    for (int slot = 0; slot < RING; slot++) begin
      e0_seen[0][slot] = 1'b0;
      e0_seen[1][slot] = 1'b0;
      aim_seen[slot] = 1'b0;
      last_pos_ring[slot] = 0;
    end
    for (int index = 0; index < HISTORY; index++) begin
      hist_sweep[index] = 2'b00;
      hist_sweep_window[index] = -1;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      win_number[slot] = -1;
      win_done[slot] = 1'b1;
    end
    for (int lane = 0; lane < N_LANES; lane++) begin
      model_lane_valid[lane] = 1'b0;
      model_lane_start[lane] = -100;
    end
    reset_and_clear();
    run_test();
    $display("reports %0d, reads %0d, longest read %0d clocks, rpt_ready low for a read %0d clocks, rpt_ready low for a port hold %0d clocks (%0d memory clocks on the short queue alone, %0d not held while the plans were refused), left checked %0d times, jobs %0d, lost %0d, found the queue full %0d, overruns %0d",
             accepted_reports, read_count, max_read_clocks, max_read_low, hold_low_clocks, short_hold_clocks,
             refused_band_clocks, left_checks, jobs_seen, lost_seen, drops_seen, overruns);
    $display("FIGURE report_latency %0d", max_report_latency);
    if (max_report_latency > REPORT_BOUND)
      fail($sformatf("report latency %0d clocks, over the bound of %0d", max_report_latency, REPORT_BOUND));
    if (accepted_reports == 0)
      fail("no report accepted");
    if (left_errors > 4)
      fail($sformatf("u_tracker.left differs from the open bits at or after the pointer in %0d memory clocks in all",
                     left_errors));
    if (hold_errors > 4)
      fail($sformatf("rpt_ready high in the clock after a port hold in %0d clocks in all", hold_errors));
    if (bad_op_seen != bad_op_expected)
      fail($sformatf("rpt_bad_op pulses %0d, op-3 reports %0d", bad_op_seen, bad_op_expected));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(40_000_000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
