// Unit bench of the third revision's chan_dispatch: each lane start against the job that was sent.
`timescale 1ns/1ps

module tb_dispatch_unit;

  localparam int N_LANES = 6;
  localparam int QUEUE_DEPTH = 52;
  localparam int LANE_ENTRIES = 5;           // results a lane holds before lane_full
  localparam int MIN_STARTS = 300;
  localparam int MIN_EARLY_STARTS = 3;       // starts before the first flush, per reset phase

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   spec_valid = 1'b0;
  logic [9:0]             spec_pos = '0;
  logic                   spec_parity = 1'b0;
  logic                   ctrl_enable = 1'b0;
  logic                   job_valid = 1'b0;
  logic [9:0]             job_id = '0;
  logic [9:0]             job_center = '0;
  logic [3:0]             job_block = '0;
  logic                   upd_valid = 1'b0;
  logic [9:0]             upd_id = '0;
  logic                   upd_open = 1'b0;
  logic [9:0]             upd_center = '0;
  logic [N_LANES-1:0]     lane_ready;
  logic [N_LANES-1:0]     lane_full;
  logic [N_LANES-1:0]     lane_start;
  logic [10*N_LANES-1:0]  lane_job_id;
  logic [10*N_LANES-1:0]  lane_job_base;
  logic [N_LANES-1:0]     lane_job_parity;
  logic [4*N_LANES-1:0]   lane_job_block;
  logic                   dsp_overrun;

  chan_dispatch #(
    .N_LANES     (N_LANES),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) dut (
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
    .lane_full       (lane_full),
    .lane_start      (lane_start),
    .lane_job_id     (lane_job_id),
    .lane_job_base   (lane_job_base),
    .lane_job_parity (lane_job_parity),
    .lane_job_block  (lane_job_block),
    .dsp_overrun     (dsp_overrun)
  );

  always #5 clk = ~clk;

  // LANES
  // A lane reads its window for busy_left clocks after a start and owes one result a start.
  // Results leave at drain_rate in 1,000 a clock. lane_ready and lane_full follow chan_lane.
  int busy_left [N_LANES];
  int owed [N_LANES];
  int drain_rate [N_LANES];
  int busy_min = 120;
  int busy_max = 260;

  always_comb begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      lane_full[lane] = owed[lane] == LANE_ENTRIES;
      lane_ready[lane] = rst_n && busy_left[lane] == 0 && owed[lane] < LANE_ENTRIES;
    end
  end

  always @(posedge clk) begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      int drained;
      drained = (owed[lane] > 0 && $urandom_range(999) < drain_rate[lane]) ? 1 : 0;
      if (!rst_n) begin
        busy_left[lane] <= 0;
        owed[lane] <= 0;
      end else if (lane_start[lane]) begin
        busy_left[lane] <= $urandom_range(busy_max, busy_min);
        owed[lane] <= owed[lane] + 1 - drained;
      end else begin
        if (busy_left[lane] > 0)
          busy_left[lane] <= busy_left[lane] - 1;
        owed[lane] <= owed[lane] - drained;
      end
    end
  end

  // SCOREBOARD
  logic [3:0] sent_block [1024];
  logic [9:0] sent_center [1024];
  bit         sent [1024];
  bit         started [1024];
  int         next_id = 1;
  int         errors = 0;
  int         starts = 0;
  int         early_starts = 0;
  int         sent_jobs = 0;
  bit         open_known = 1'b0;    // low from a reset to its first flush
  logic       open_parity = 1'b1;   // parity of the window that may start, as the flushes give it

  task automatic report(string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $time, message);
  endtask

  // Each start is checked in the clock that it is made, ahead of the edge where the RTL's assertions sample.
  always @(negedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (lane_start[lane]) begin
          logic [9:0] id;
          logic       parity;
          logic [3:0] block;
          logic [9:0] base;
          logic [9:0] want_base;

          id = lane_job_id[10*lane +: 10];
          parity = lane_job_parity[lane];
          block = lane_job_block[4*lane +: 4];
          base = lane_job_base[10*lane +: 10];
          starts++;
          if ($test$plusargs("trace")) $display("start %0t lane %0d id %0d pos %0d", $time, lane, id, spec_pos);
          if (!open_known)
            early_starts++;

          if (!lane_ready[lane])
            report($sformatf("lane %0d id %0d started while lane_ready is low", lane, id));
          if (!sent[id]) begin
            report($sformatf("lane %0d id %0d started, no job of that id was sent", lane, id));
          end else begin
            want_base = sent_center[id] - 10'd4;
            if (parity !== sent_block[id][0])
              report($sformatf("lane %0d id %0d parity expected %0d seen %0d", lane, id, sent_block[id][0], parity));
            if (block !== sent_block[id])
              report($sformatf("lane %0d id %0d block expected %0d seen %0d", lane, id, sent_block[id], block));
            if (base !== want_base)
              report($sformatf("lane %0d id %0d base expected %0d seen %0d", lane, id, want_base, base));
            if (started[id])
              report($sformatf("lane %0d id %0d started a second time", lane, id));
            if (sent_block[id][0] !== open_parity)
              report($sformatf("lane %0d id %0d of parity %0d started in the window of parity %0d",
                               lane, id, sent_block[id][0], open_parity));
            started[id] = 1'b1;
          end
        end
      end
    end
  end

  // COVERAGE
  // Internal strobes are read only to count the fill paths that the stimulus reached.
  int loads = 0;
  int moves = 0;
  int flush_fills = 0;
  int flushes = 0;
  int full_clocks = 0;
  int drops = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.load) loads++;
      if (dut.move) moves++;
      if (dut.flush) begin
        flushes++;
        if (|dut.preload_valid) flush_fills++;
      end
      if (|lane_full) full_clocks++;
      if (dut.drop) drops++;
    end
  end

  // STIMULUS
  // Inputs change 1 ns after the clock edge, so no process at the edge sees them early.
  task automatic tick(int clocks = 1);
    repeat (clocks) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic apply_reset();
    tick();
    rst_n = 1'b0;
    spec_valid = 1'b0;
    job_valid = 1'b0;
    ctrl_enable = 1'b0;
    tick(3);
    rst_n = 1'b1;
    ctrl_enable = 1'b1;
    open_known = 1'b0;
    open_parity = 1'b1;
    tick();
  endtask

  task automatic send_job(logic [3:0] block);
    if (next_id > 1023) $fatal(1, "bench ran out of job ids");
    sent[next_id] = 1'b1;
    started[next_id] = 1'b0;
    sent_block[next_id] = block;
    sent_center[next_id] = 10'($urandom_range(1023));
    sent_jobs++;
    tick();
    job_valid = 1'b1;
    job_id = 10'(next_id);
    job_block = block;
    job_center = sent_center[next_id];
    next_id++;
    tick();
    job_valid = 1'b0;
  endtask

  task automatic send_jobs(logic [3:0] block, int count, int gap_max);
    for (int job = 0; job < count; job++) begin
      send_job(block);
      tick($urandom_range(gap_max));
    end
  endtask

  // Positions first to last of one spectrum, with a gap in spec_valid now and then
  task automatic stream(logic parity, int first, int last);
    for (int position = first; position <= last; position++) begin
      while ($urandom_range(99) < 3) begin
        tick();
        spec_valid = 1'b0;
      end
      tick();
      spec_valid = 1'b1;
      spec_pos = 10'(position);
      spec_parity = parity;
      // The flush falls in the clock after position 1017.
      if (position == 1017) begin
        tick();
        spec_valid = 1'b0;
        open_known = 1'b1;
        open_parity = parity;
      end
    end
    tick();
    spec_valid = 1'b0;
  endtask

  task automatic set_drain(int rate);
    for (int lane = 0; lane < N_LANES; lane++)
      drain_rate[lane] = rate;
  endtask

  // (a) Jobs of the reset's open window (parity 1) start before the first flush, then block 8 arrives.
  // The spectrum is open when the first job arrives, so the job loads into lane 0 and starts in the next clock.
  task automatic phase_reset_window();
    apply_reset();
    set_drain(20);
    fork
      stream(1'b0, 581, 1023);
      begin
        tick(5);
        send_jobs(4'b0111, 9, 1);
        send_jobs(4'b1000, 12, 20);
      end
    join
  endtask

  // (b) Jobs of parity 1 start before a first flush of parity 1. The window stays at parity 1 and takes new jobs
  // of parity 1. No job of parity 0 comes before that flush, because the flush would give it parity 1.
  task automatic phase_first_flush_one();
    apply_reset();
    set_drain(20);
    fork
      stream(1'b1, 700, 1023);
      begin
        tick(5);
        send_jobs(4'b0011, 9, 1);
      end
    join
    fork
      send_jobs(4'b0101, 10, 3);
      stream(1'b0, 0, 1023);
      begin
        tick(60);
        send_jobs(4'b0110, 14, 30);
      end
    join
  endtask

  // (c) Whole windows: the jobs of block b arrive while spectrum b streams and start while b+1 streams.
  // Every third spectrum stops the results of lanes 0 to 2 and follows a window of 45 jobs, so lanes 0 to 2
  // fill up, the queue loads jobs into them and moves those jobs to lanes 3 to 5 once it is empty.
  task automatic phase_windows(int windows, logic [3:0] first_block);
    logic [3:0] block;

    block = first_block;
    // The last flush is of parity 0, so a following reset leaves next_parity at 0 in every lane.
    for (int window = 0; window < windows || block[0] != 1'b0; window++) begin
      int jobs;

      jobs = (window % 3 == 0) ? 45 : (window % 3 == 1) ? 20 : $urandom_range(10, 62);
      set_drain(30);
      busy_min = 120;
      busy_max = 260;
      if (window % 3 == 1) begin
        for (int lane = 0; lane < 3; lane++)
          drain_rate[lane] = 0;
        busy_min = 40;
        busy_max = 90;
      end
      fork
        stream(block[0], 0, 1023);
        send_jobs(block, jobs, 900 / jobs);
      join
      block = block + 4'd1;
    end

    // The last window's jobs start while a spectrum without jobs streams.
    set_drain(30);
    stream(block[0], 0, 1023);
  endtask

  initial begin
    string phases;
    int seed;
    int early_before;
    int starts_before;
    int windows;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("phases=%s", phases)) phases = "acacbc";
    if (!$value$plusargs("windows=%d", windows)) windows = 6;
    set_drain(20);
    for (int lane = 0; lane < N_LANES; lane++) begin
      busy_left[lane] = 0;
      owed[lane] = 0;
    end

    for (int step = 0; step < phases.len(); step++) begin
      early_before = early_starts;
      starts_before = starts;
      case (phases[step])
        "a": phase_reset_window();
        "b": phase_first_flush_one();
        "c": phase_windows(windows, 4'd9);
        default: $fatal(1, "unknown phase %s", phases.substr(step, step));
      endcase
      $display("phase %s: starts %0d, before the first flush %0d", phases.substr(step, step), starts - starts_before,
               early_starts - early_before);
      if (phases[step] inside {"a", "b"} && early_starts - early_before < MIN_EARLY_STARTS)
        report($sformatf("phase %s: %0d starts before the first flush, minimum %0d", phases.substr(step, step),
                         early_starts - early_before, MIN_EARLY_STARTS));
    end

    $display("starts %0d (before a first flush %0d), jobs %0d, loads %0d, moves %0d, flushes %0d, flush fills %0d, clocks with a full lane %0d, drops %0d",
             starts, early_starts, sent_jobs, loads, moves, flushes, flush_fills, full_clocks, drops);
    if (starts < MIN_STARTS) report($sformatf("%0d starts checked, minimum %0d", starts, MIN_STARTS));
    if (loads == 0) report("no load reached");
    if (moves == 0) report("no move reached");
    if (flush_fills == 0) report("no flush filled a next-job register");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
