// Unit testbench of the spectrum banks, crossbar, window lanes and output.
`timescale 1ns/1ps

module tb_lanes;

  parameter int N_LANES = 6;

  localparam int SPECTRA = 6;
  localparam int WINDOWS = SPECTRA - 1;
  localparam int JOBS = 1024;
  localparam int SETS = 4;
  localparam int F_LANE = 27;          // lane_start to out_valid, nothing else waiting
  localparam int LAST_START = 1017;    // positions of the next spectrum emitted, counting this clock
  localparam real PERIOD = 9.615;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk;

  // UNITS
  logic                   spec_valid = 1'b0;
  logic [9:0]             spec_pos = '0;
  logic [31:0]            spec_data = '0;
  logic                   spec_parity = 1'b0;
  logic [7:0]             bank_rd_en;
  logic [63:0]            bank_rd_addr;
  logic [255:0]           bank_rd_data;
  logic [2:0]             xbar_phase;
  logic [N_LANES-1:0]     lane_rd_en;
  logic [8*N_LANES-1:0]   lane_rd_addr;
  logic [32*N_LANES-1:0]  lane_rd_data;
  logic [127:0]           coef = '0;
  logic [N_LANES-1:0]     lane_ready;
  logic [N_LANES-1:0]     lane_start = '0;
  logic [9:0]             job_id [N_LANES];
  logic [9:0]             job_base [N_LANES];
  logic                   job_parity [N_LANES];
  logic [3:0]             job_block [N_LANES];
  logic [N_LANES-1:0]     res_valid;
  logic [144*N_LANES-1:0] res_data;
  logic [N_LANES-1:0]     res_ready;
  logic                   out_valid;
  logic [143:0]           out_data;
  logic                   out_ready = 1'b0;

  chan_banks u_banks (
    .clk          (clk),
    .rst_n        (rst_n),
    .spec_valid   (spec_valid),
    .spec_pos     (spec_pos),
    .spec_data    (spec_data),
    .spec_parity  (spec_parity),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_addr (bank_rd_addr),
    .bank_rd_data (bank_rd_data)
  );

  chan_xbar #(
    .N_LANES (N_LANES)
  ) u_xbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .xbar_phase   (xbar_phase),
    .lane_rd_en   (lane_rd_en),
    .lane_rd_addr (lane_rd_addr),
    .lane_rd_data (lane_rd_data),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_addr (bank_rd_addr),
    .bank_rd_data (bank_rd_data)
  );

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane
    chan_lane #(
      .LANE (lane)
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .xbar_phase      (xbar_phase),
      .coef            (coef),
      .lane_ready      (lane_ready[lane]),
      .lane_start      (lane_start[lane]),
      .lane_job_id     (job_id[lane]),
      .lane_job_base   (job_base[lane]),
      .lane_job_parity (job_parity[lane]),
      .lane_job_block  (job_block[lane]),
      .rd_en           (lane_rd_en[lane]),
      .rd_addr         (lane_rd_addr[8*lane +: 8]),
      .rd_data         (lane_rd_data[32*lane +: 32]),
      .res_valid       (res_valid[lane]),
      .res_data        (res_data[144*lane +: 144]),
      .res_ready       (res_ready[lane])
    );
  end

  // START STATE
  // +start_ready gives every lane the start state lane_ready = 1 and owed = 0, which keeps its clock gate
  // closed, while rst_n is low from time 0 and so has no falling edge. The lane's flops clear only if the
  // lane's clock runs during the reset.
  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_start
    initial begin
      if ($test$plusargs("start_ready")) begin
        force g_lane[lane].u_lane.lane_ready = 1'b1;
        force g_lane[lane].u_lane.owed = 3'd0;
        #(0.001);
        release g_lane[lane].u_lane.lane_ready;
        release g_lane[lane].u_lane.owed;
      end
    end
  end

  chan_out #(
    .N_LANES (N_LANES)
  ) u_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_start (lane_start & lane_ready),   // the starts that the lanes take, as chan_dispatch gives them
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready)
  );

  // CLOCK GATES
  // A lane's clock gate is open while the lane holds a job or a result
  // A gated edge follows every clock in which the
  // lane starts a job or holds one whose result the output has not taken, and
  // none follows a clock in which it holds nothing and is ready.
  int gated_edges [N_LANES];
  int edges_seen [N_LANES];
  int lane_held [N_LANES];
  bit gate_due [N_LANES];
  bit gate_known [N_LANES];
  int gate_checks [2];

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_gate
    initial gated_edges[lane] = 0;
    always @(posedge g_lane[lane].u_lane.gclk)
      gated_edges[lane]++;
  end

  always @(negedge clk) begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      int delta;
      bit busy;
      delta = gated_edges[lane] - edges_seen[lane];
      edges_seen[lane] = gated_edges[lane];
      if (!rst_n) begin
        lane_held[lane] = 0;
        gate_known[lane] = 1'b0;
      end else begin
        if (gate_known[lane]) begin
          gate_checks[gate_due[lane]]++;
          if (gate_due[lane] && delta == 0)
            fail($sformatf("lane %0d holds a job or a result, and its clock stopped", lane));
          if (!gate_due[lane] && delta != 0)
            fail($sformatf("lane %0d holds nothing, and its clock ran", lane));
        end
        busy = lane_held[lane] > 0 || lane_start[lane];
        gate_known[lane] = busy || lane_ready[lane];
        gate_due[lane] = busy;
        if (lane_start[lane] && lane_ready[lane])
          lane_held[lane]++;
        if (res_valid[lane] && res_ready[lane])
          lane_held[lane]--;
      end
    end
  end

  // VECTORS
  logic [31:0]  spectra [SPECTRA*1024];
  logic [15:0]  coef_sets [SETS*8];
  logic [19:0]  jobs [WINDOWS*JOBS];
  logic [127:0] expected [WINDOWS*JOBS*SETS];

  int job_of_id [WINDOWS][1024];
  bit job_used [WINDOWS][JOBS];
  int job_set [WINDOWS][JOBS];
  int job_lane [WINDOWS][JOBS];
  bit job_seen [WINDOWS][JOBS];
  int lane_order [N_LANES][64];           // started jobs of each lane, oldest first
  int order_head [N_LANES];
  int order_tail [N_LANES];

  // RUN STATE
  string test_name;
  int    phase_target;
  int    errors = 0;
  int    cycle = 0;
  int    started = 0;
  int    received = 0;
  int    outstanding = 0;
  int    window_starts [WINDOWS];
  int    start_edge_hits = 0;
  int    end_edge_hits = 0;
  int    start_edge_tries = 0;
  int    end_edge_tries = 0;
  int    latency_checked = 0;
  int    next_job [WINDOWS];
  int    reads_left [N_LANES];
  int    since_start [N_LANES];
  bit    latency_phase = 1'b0;
  bit    draining = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endtask

  // SPECTRUM STREAM
  // emitted[m] counts positions of spectrum m emitted up to this clock.
  int emitted [SPECTRA+1];
  int stream_spectrum = 0;
  int stream_pos = 0;
  bit stream_running = 1'b0;
  int gap_left = 0;

  function automatic int random_gap();
    if (test_name == "gaps") begin
      if ($urandom_range(0, 99) < 30)
        return $urandom_range(1, 3);
    end
    return 0;
  endfunction

  task automatic drive_stream();
    spec_valid = 1'b0;
    if (!stream_running || stream_spectrum >= SPECTRA)
      return;
    if (gap_left > 0) begin
      gap_left--;
      return;
    end
    spec_valid = 1'b1;
    spec_pos = 10'(stream_pos);
    spec_data = spectra[stream_spectrum*1024 + stream_pos];
    spec_parity = stream_spectrum[0];
    emitted[stream_spectrum] = stream_pos + 1;
    if (stream_pos == 1023) begin
      stream_pos = 0;
      stream_spectrum++;
      if (test_name == "gaps")
        gap_left = $urandom_range(0, 40);
    end else begin
      stream_pos++;
      gap_left = random_gap();
    end
  endtask

  // Window m is open while spectrum m+1 has emitted 1 to LAST_START positions.
  function automatic int open_window();
    for (int m = 0; m < WINDOWS; m++) begin
      if (emitted[m+1] >= 1 && emitted[m+1] <= LAST_START)
        return m;
    end
    return -1;
  endfunction

  // DISPATCH
  function automatic int find_job(input int m, input int base);
    for (int k = 0; k < JOBS; k++) begin
      if (!job_used[m][k] && jobs[m*JOBS + k][9:0] == 10'(base))
        return k;
    end
    return -1;
  endfunction

  function automatic int take_next_job(input int m);
    while (next_job[m] < JOBS && job_used[m][next_job[m]])
      next_job[m]++;
    if (next_job[m] >= JOBS)
      return -1;
    return next_job[m];
  endfunction

  task automatic start_job(input int lane, input int m, input int k, input int set);
    job_used[m][k] = 1'b1;
    job_set[m][k] = set;
    job_lane[m][k] = lane;
    lane_start[lane] = 1'b1;
    job_id[lane] = jobs[m*JOBS + k][19:10];
    job_base[lane] = jobs[m*JOBS + k][9:0];
    job_parity[lane] = m[0];
    job_block[lane] = 4'(m);
    lane_order[lane][order_tail[lane] % 64] = m*JOBS + k;
    order_tail[lane]++;
    window_starts[m]++;
    started++;
    outstanding++;
  endtask

  // Coefficients are valid only in clocks with a start; other clocks carry noise.
  task automatic drive_coef(input bit any_start, input int set);
    for (int i = 0; i < 8; i++)
      coef[16*i +: 16] = any_start ? coef_sets[set*8 + i] : 16'($urandom);
  endtask

  task automatic dispatch(input int m);
    int set;
    bit any_start;
    set = $urandom_range(0, SETS - 1);
    any_start = 1'b0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      int k;
      if (!lane_ready[lane])
        continue;
      k = -1;
      // first read of the window meets the last bin written, bin 1023 in bank 7
      if (emitted[m+1] == 1 && spec_valid && ((lane + int'(xbar_phase) + 1) % 8) == 7) begin
        start_edge_tries++;
        k = find_job(m, 1023);
        if (k >= 0)
          start_edge_hits++;
      end
      // last read of the window meets the first write of spectrum m+2, bin 0 in bank 0
      if (emitted[m+1] == LAST_START && spec_valid && ((lane + int'(xbar_phase)) % 8) == 0) begin
        end_edge_tries++;
        k = find_job(m, 1017);
        if (k >= 0)
          end_edge_hits++;
      end
      if (k < 0)
        k = take_next_job(m);
      if (k < 0)
        continue;
      start_job(lane, m, k, set);
      any_start = 1'b1;
    end
    drive_coef(any_start, set);
  endtask

  // LATENCY
  // One job at a time on each lane, with the FIFO empty and out_ready high.
  task automatic measure_latency(input int m);
    latency_phase = 1'b1;
    out_ready = 1'b1;
    for (int lane = 0; lane < N_LANES; lane++) begin
      int k;
      int begin_cycle;
      if (!lane_ready[lane] || out_valid)
        fail($sformatf("lane %0d not idle for the latency measurement", lane));
      k = take_next_job(m);
      start_job(lane, m, k, lane % SETS);
      drive_coef(1'b1, lane % SETS);
      begin_cycle = cycle;
      next_clock();
      while (!out_valid && cycle - begin_cycle < 100)
        next_clock();
      if (cycle - begin_cycle != F_LANE)
        fail($sformatf("lane %0d: out_valid %0d clocks after lane_start, expected %0d", lane, cycle - begin_cycle, F_LANE));
      else
        latency_checked++;
      if (lane == 0)
        $display("FIGURE f_lane %0d", cycle - begin_cycle);
      while (outstanding > 0 && cycle - begin_cycle < 100)
        next_clock();
      next_clock();
    end
    latency_phase = 1'b0;
  endtask

  // OUTPUT PORT
  bit           last_stalled = 1'b0;
  logic [143:0] last_data;

  task automatic drive_out_ready();
    if (test_name == "lockstep" || latency_phase || draining)
      out_ready = 1'b1;
    else if (test_name == "backpressure")
      out_ready = ((cycle / 200) % 3 == 1) ? 1'b0 : ($urandom_range(0, 99) < 60);
    else
      out_ready = ($urandom_range(0, 99) < 75);
  endtask

  task automatic check_output();
    if (last_stalled) begin
      if (!out_valid)
        fail("out_valid fell before the beat was taken");
      else if (out_data !== last_data)
        fail("out_data changed before the beat was taken");
    end
    last_stalled = out_valid && !out_ready;
    last_data = out_data;
    if (out_valid && out_ready) begin
      int m;
      int k;
      int key;
      int lane;
      logic [127:0] want;
      received++;
      m = -1;
      for (int w = 0; w < WINDOWS; w++) begin
        if (4'(w) == out_data[131:128])
          m = w;
      end
      if (m < 0 || $isunknown(out_data[143:128])) begin
        fail($sformatf("beat with unknown block or id %h", out_data[143:128]));
        return;
      end
      k = job_of_id[m][out_data[143:134]];
      key = m*JOBS + k;
      if (!job_used[m][k]) begin
        fail($sformatf("beat for window %0d id %0d that was never started", m, out_data[143:134]));
        return;
      end
      if (job_seen[m][k]) begin
        fail($sformatf("second beat for window %0d id %0d", m, out_data[143:134]));
        return;
      end
      job_seen[m][k] = 1'b1;
      outstanding--;
      lane = job_lane[m][k];
      if (order_head[lane] == order_tail[lane] || lane_order[lane][order_head[lane] % 64] != key)
        fail($sformatf("lane %0d result out of its start order", lane));
      else
        order_head[lane]++;
      if (out_data[133:132] !== jobs[key][1:0])
        fail($sformatf("base[1:0] %0d, expected %0d", out_data[133:132], jobs[key][1:0]));
      want = expected[key*SETS + job_set[m][k]];
      if (out_data[127:0] !== want)
        fail($sformatf("window %0d id %0d base %0d set %0d: z %h, expected %h", m, out_data[143:134], jobs[key][9:0], job_set[m][k], out_data[127:0], want));
    end
  endtask

  // LANE PORT CHECKS
  task automatic check_lanes();
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (lane_rd_en[lane] !== (reads_left[lane] > 0))
        fail($sformatf("lane %0d rd_en %b with %0d reads left", lane, lane_rd_en[lane], reads_left[lane]));
      if (reads_left[lane] > 0)
        reads_left[lane]--;
      if (since_start[lane] >= 1 && since_start[lane] <= 7 && lane_ready[lane] !== 1'b0)
        fail($sformatf("lane %0d ready %0d clocks after its start", lane, since_start[lane]));
      if (test_name == "lockstep" && since_start[lane] == 8 && lane_ready[lane] !== 1'b1)
        fail($sformatf("lane %0d not ready 8 clocks after its start", lane));
      if (since_start[lane] >= 0)
        since_start[lane]++;
      if (res_ready[lane] && !res_valid[lane])
        fail($sformatf("res_ready to lane %0d without a result", lane));
    end
    if ($countones(res_ready) > 1)
      fail("res_ready to more than one lane");
  endtask

  // CLOCK STEP
  // Inputs change 1 ns after the rising edge; checks read the values held in that clock.
  task automatic next_clock();
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (lane_start[lane]) begin
        reads_left[lane] = 8;
        since_start[lane] = 1;
      end
    end
    @(posedge clk);
    #1;
    cycle++;
    lane_start = '0;
    drive_stream();
    drive_out_ready();
    check_lanes();
    check_output();
  endtask

  // MAIN
  initial begin
    string folder;
    int m;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "lockstep";
    if (!$value$plusargs("data=%s", folder))
      folder = "/var/cache/gibsons_chan/lanes/vectors";
    if (!$value$plusargs("phase=%d", phase_target))
      phase_target = 6;
    $readmemh({folder, "/spectra.hex"}, spectra);
    $readmemh({folder, "/coefs.hex"}, coef_sets);
    $readmemh({folder, "/jobs.hex"}, jobs);
    $readmemh({folder, "/expect.hex"}, expected);
    if ($isunknown(expected[WINDOWS*JOBS*SETS - 1]) || $isunknown(jobs[WINDOWS*JOBS - 1]))
      fail($sformatf("vectors in %s are missing or short", folder));
    for (int w = 0; w < WINDOWS; w++) begin
      for (int k = 0; k < JOBS; k++)
        job_of_id[w][jobs[w*JOBS + k][19:10]] = k;
      next_job[w] = 0;
      window_starts[w] = 0;
    end
    for (int s = 0; s <= SPECTRA; s++)
      emitted[s] = 0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      reads_left[lane] = 0;
      since_start[lane] = -1;
      order_head[lane] = 0;
      order_tail[lane] = 0;
      job_id[lane] = '0;
      job_base[lane] = '0;
      job_parity[lane] = 1'b0;
      job_block[lane] = '0;
    end

    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    next_clock();
    // first read of a window follows a full spectrum: align the phase of its first position
    while (int'(xbar_phase) != phase_target)
      next_clock();
    stream_running = 1'b1;
    drive_stream();

    while (stream_spectrum < SPECTRA || open_window() >= 0) begin
      m = open_window();
      if (m == 0 && latency_checked == 0 && emitted[1] == 1)
        measure_latency(0);
      else begin
        if (m >= 0)
          dispatch(m);
        else
          drive_coef(1'b0, 0);
        next_clock();
      end
    end

    drive_coef(1'b0, 0);
    draining = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 4000 && outstanding > 0; wait_cycles++)
      next_clock();

    // SUMMARY
    if (outstanding != 0)
      fail($sformatf("%0d started jobs gave no beat", outstanding));
    for (int w = 0; w < WINDOWS; w++) begin
      $display("window %0d: %0d jobs started", w, window_starts[w]);
      if (test_name == "lockstep" && w > 0 && window_starts[w] != 128 * N_LANES)
        fail($sformatf("window %0d started %0d jobs, expected %0d", w, window_starts[w], 128 * N_LANES));
    end
    if (latency_checked != N_LANES)
      fail("latency not measured on every lane");
    if (test_name == "lockstep" && (start_edge_hits != start_edge_tries || end_edge_hits != end_edge_tries))
      fail("a window edge job found no base to use");
    if (test_name == "lockstep" && start_edge_tries + end_edge_tries == 0)
      fail("no window edge was tested");
    $display("started %0d, received %0d, window-start edge jobs %0d, window-end edge jobs %0d",
             started, received, start_edge_hits, end_edge_hits);
    $display("clock gate checks: %0d clocks idle, %0d clocks holding a job or a result", gate_checks[0], gate_checks[1]);
    if (gate_checks[0] == 0 || gate_checks[1] == 0)
      fail("the clock gates were not checked both idle and holding");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * 40000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
